# CLOCK PROBE
# Reads core_clk's sink arrivals on a global-routed database, on the global route's estimate, and reads them
# again after each change that CLOCK_PROBE_CHANGES lists, in order. Nothing is written back. It serves to
# judge clock-tree changes for an ECO before they go into a flow script; its figures are estimates, and the
# routed, extracted tree has read 22.5 to 26 ps below them (r15 to r17).
#   openroad -exit -threads 3 -no_init scripts/clock_probe.tcl with
#   CLOCK_PROBE_ODB      the database (5_1_grt.odb of a run)
#   CLOCK_PROBE_CHANGES  a list of changes, each one of
#                          gates                every ICGx1_ASAP7_75t_R takes ICGx1_ASAP7_75t_SL (same layout)
#                          parent:INST:NET      INST's clock input moves onto the clock net NET
#                          bypass:INST          INST's loads move onto its input net (INST stays, unloaded)
# For each state it prints the range of all sinks, of the gated sinks (behind a clock gate) and of the
# others, the number of sinks at or over CLOCK_PROBE_LIMIT ps (default 373, the 350 ps limit plus the
# estimate's offset), the worst setup slack, and the latest leaf drivers.
set project [file dirname [file dirname [file normalize [info script]]]]
set odb [expr {[info exists ::env(CLOCK_PROBE_ODB)] ? $::env(CLOCK_PROBE_ODB) : ""}]
set changes [expr {[info exists ::env(CLOCK_PROBE_CHANGES)] ? $::env(CLOCK_PROBE_CHANGES) : ""}]
set limit [expr {[info exists ::env(CLOCK_PROBE_LIMIT)] ? $::env(CLOCK_PROBE_LIMIT) : 373.0}]
if {![file readable $odb]} {
  puts "clock_probe: cannot read '$odb' (CLOCK_PROBE_ODB)"
  exit 1
}
if {![info exists ::env(FLOW_HOME)]} {
  set ::env(FLOW_HOME) /opt/orfs/flow
}
set ::env(MSE_PROJECT_DIR) $project
set ::env(MSE_FLOW_SDC) $project/constraints/mse_flow.sdc
set platform $::env(FLOW_HOME)/platforms/asap7

# LIBRARIES AND DATABASE
# Both corners, as the flow's stages load them (scripts/clock_path.tcl).
proc corner_libs {tag} {
  set nldm $::platform/lib/NLDM
  set libs {}
  foreach vt {L R SL} {
    foreach {family date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
      lappend libs $nldm/asap7sc7p5t_${family}_${vt}VT_${tag}_nldm_$date.lib.gz
    }
    lappend libs $nldm/asap7sc7p5t_SEQ_${vt}VT_${tag}_nldm_220123.lib
  }
  return [concat $libs $nldm/fakeram_256x128.lib $nldm/fakeram_256x64.lib]
}
suppress_message STA 1212
suppress_message STA 1111
suppress_message STA 1140
define_corners slow fast
foreach corner {slow fast} tag {SS FF} {
  foreach lib [corner_libs $tag] {
    read_liberty -corner $corner $lib
  }
}
read_db $odb
puts "database: $odb"
source $platform/setRC.tcl
estimate_parasitics -global_routing
source $project/flow/clock_nets.tcl
read_flow_sdc
set block [ord::get_db_block]

# SINKS
# Register clock pins of core_clk and the SRAMs' clock pins, counted from the pins on the port's net, as the
# flow's sink_arrivals and the clock report count them.
set sinks [all_registers -clock core_clk -clock_pins]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [$inst findITerm clk] ne "NULL" && [[$inst findITerm clk] getNet] ne "NULL"} {
    lappend sinks [get_pins [$inst getName]/clk]
  }
}

proc clock_input {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      return $iterm
    }
  }
  return ""
}

# A sink is gated when a clock gate drives a net on its way back to the port.
proc behind_gate {pin} {
  set net [[sta::sta_to_db_pin $pin] getNet]
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return 0
    }
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      return 1
    }
    set input [clock_input $inst]
    if {$input eq ""} {
      return 0
    }
    set net [$input getNet]
  }
  return 0
}
set gated [lmap pin $sinks { behind_gate $pin }]

proc port_arrival {} {
  set port ""
  foreach iterm [[[[ord::get_db_block] findBTerm core_clk] getNet] getITerms] {
    set arrival [get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] arrival_max_rise]
    if {$port eq "" || $arrival < $port} {
      set port $arrival
    }
  }
  return $port
}

proc range_text {values} {
  if {[llength $values] == 0} {
    return "none"
  }
  return [format "%d from %.1f to %.1f ps" [llength $values] [tcl::mathfunc::min {*}$values] \
    [tcl::mathfunc::max {*}$values]]
}

proc report_state {label} {
  set port [port_arrival]
  set all {}
  set behind {}
  set free {}
  set late 0
  set leaves {}
  foreach pin $::sinks gate $::gated {
    set arrival [expr {[get_property $pin arrival_max_rise] - $port}]
    lappend all $arrival
    if {$gate} {
      lappend behind $arrival
    } else {
      lappend free $arrival
    }
    if {$arrival >= $::limit} {
      incr late
    }
    set leaf [[[[sta::sta_to_db_pin $pin] getNet] getFirstOutput] getInst]
    set name [$leaf getName]
    if {![dict exists $leaves $name] || [dict get $leaves $name] < $arrival} {
      dict set leaves $name $arrival
    }
  }
  puts "STATE $label"
  puts "  sinks [range_text $all]; gated [range_text $behind]; others [range_text $free]"
  puts "  sinks at or over $::limit ps: $late"
  puts [format "  worst setup slack %.2f ps" [expr {[sta::worst_slack_cmd max] * 1e12}]]
  set ranked {}
  dict for {name arrival} $leaves {
    lappend ranked [list $name $arrival]
  }
  foreach entry [lrange [lsort -real -decreasing -index 1 $ranked] 0 7] {
    lassign $entry name arrival
    set inst [[ord::get_db_block] findInst $name]
    set input [clock_input $inst]
    set parent [expr {$input eq "" ? "-" : [[$input getNet] getName]}]
    puts [format "  late leaf %s (%s, on %s): %.1f ps" $name [[$inst getMaster] getName] $parent $arrival]
  }
}

report_state "as stored"
# An incremental route with no change first, so that every later state is read from the router's own result
# and not from the guides stored in the database.
global_route -start_incremental
global_route -end_incremental
estimate_parasitics -global_routing
report_state "after an empty incremental route"
foreach change $changes {
  set fields [split $change :]
  switch -- [lindex $fields 0] {
    gates {
      set fast [[ord::get_db] findMaster ICGx1_ASAP7_75t_SL]
      set count 0
      foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] eq "ICGx1_ASAP7_75t_R"} {
          $inst swapMaster $fast
          incr count
        }
      }
      # The swap drops the estimate of the gates' nets, which would then read as ideal wires.
      estimate_parasitics -global_routing
      puts "CHANGE gates: $count clock gates to ICGx1_ASAP7_75t_SL"
    }
    parent {
      lassign $fields - name target
      set inst [$block findInst $name]
      set net [$block findNet $target]
      if {$inst eq "NULL" || $net eq "NULL" || [clock_input $inst] eq ""} {
        puts "clock_probe: no instance '$name' with a clock input, or no net '$target'"
        exit 1
      }
      global_route -start_incremental
      set input [clock_input $inst]
      set from [[$input getNet] getName]
      $input disconnect
      $input connect $net
      global_route -end_incremental
      estimate_parasitics -global_routing
      puts "CHANGE parent: $name from $from to $target"
    }
    bypass {
      lassign $fields - name
      set inst [$block findInst $name]
      if {$inst eq "NULL" || [clock_input $inst] eq ""} {
        puts "clock_probe: no instance '$name' with a clock input"
        exit 1
      }
      global_route -start_incremental
      set input [[clock_input $inst] getNet]
      set output [[$inst findITerm Y] getNet]
      set moved 0
      foreach iterm [$output getITerms] {
        if {[$iterm isInputSignal]} {
          $iterm disconnect
          $iterm connect $input
          incr moved
        }
      }
      global_route -end_incremental
      estimate_parasitics -global_routing
      puts "CHANGE bypass: $moved loads of $name from [$output getName] to [$input getName]"
    }
    default {
      puts "clock_probe: unknown change '$change'"
      exit 1
    }
  }
  report_state "after $change"
}
