# INPUTS
set project [file dirname [file dirname [file normalize [info script]]]]
set odb [expr {[info exists ::env(CLOCK_PATH_ODB)] ? $::env(CLOCK_PATH_ODB) : ""}]
set spef [expr {[info exists ::env(CLOCK_PATH_SPEF)] ? $::env(CLOCK_PATH_SPEF) : ""}]
foreach file [list $odb {*}$spef] {
  if {![file readable $file]} {
    puts "clock_path: cannot read '$file' (CLOCK_PATH_ODB, and CLOCK_PATH_SPEF for a routed database)"
    exit 1
  }
}
if {![info exists ::env(FLOW_HOME)]} {
  set ::env(FLOW_HOME) /opt/orfs/flow
}
set ::env(MSE_PROJECT_DIR) $project
set ::env(MSE_FLOW_SDC) $project/constraints/mse_flow.sdc
set platform $::env(FLOW_HOME)/platforms/asap7

# LIBRARIES
# Both corners, as the flow's stages load them.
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
define_corners slow fast
foreach corner {slow fast} tag {SS FF} {
  foreach lib [corner_libs $tag] {
    read_liberty -corner $corner $lib
  }
}
read_db $odb
puts "database: $odb"

# PARASITICS
# A routed database takes its SPEF at both corners, as the ECO reads it. Otherwise the global route stored in
# the database is estimated with the platform's layer values, as the global-route stage does.
if {$spef ne ""} {
  set divider [lindex [exec grep -m1 {^\*DIVIDER} $spef] 1]
  sta::set_path_divider $divider
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
  sta::set_path_divider /
  puts "parasitics: $spef at both corners"
} else {
  source $platform/setRC.tcl
  estimate_parasitics -global_routing
  puts "parasitics: global-route estimate"
}
report_parasitic_annotation

# CONSTRAINTS
# read_flow_sdc marks the tree as built, so the SDC's arrival helper propagates every clock.
source $project/flow/clock_nets.tcl
read_flow_sdc

# PORT ARRIVAL
# Sink arrivals count from the pins on the core_clk port's net, as in the flow's sink_arrivals and the clock
# report. With both corners loaded, arrival_max_rise is the slow corner's.
set block [ord::get_db_block]
set port_arrival ""
foreach iterm [[[$block findBTerm core_clk] getNet] getITerms] {
  set arrival [get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] arrival_max_rise]
  if {$port_arrival eq "" || $arrival < $port_arrival} {
    set port_arrival $arrival
  }
}
if {$port_arrival eq ""} {
  utl::error FLW 1201 "No arrival on the core_clk port's net."
}

# LATEST SINK
set sinks [all_registers -clock core_clk -clock_pins]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [$inst findITerm clk] ne "NULL" && [[$inst findITerm clk] getNet] ne "NULL"} {
    lappend sinks [get_pins [$inst getName]/clk]
  }
}
set latest ""
foreach pin $sinks {
  set arrival [get_property $pin arrival_max_rise]
  if {![string is double -strict $arrival] || abs($arrival) > 1e9} {
    utl::error FLW 1202 "No arrival at [get_full_name $pin]."
  }
  if {$latest eq "" || $arrival > [lindex $latest 1]} {
    set latest [list $pin $arrival]
  }
}
lassign $latest pin arrival
puts [format "core_clk sinks: %d, arrival at the port's net %.1f ps" [llength $sinks] $port_arrival]
puts [format "latest core_clk sink: %s, %.1f ps from the port's net (%.1f ps in the path below)" \
  [get_full_name $pin] [expr {$arrival - $port_arrival}] $arrival]

# CLOCK PATH
# The launch side of a path from the sink is its whole clock path. An unconstrained path serves as well.
if {[llength [find_timing_paths -rise_from $pin -path_delay max -corner slow -unconstrained]] == 0} {
  utl::error FLW 1203 "No path starts at [get_full_name $pin]."
}
report_checks -rise_from $pin -path_delay max -corner slow -unconstrained -format full_clock_expanded \
  -fields {fanout cap slew} -digits 1
