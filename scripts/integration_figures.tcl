set run $::env(FIGURES_RUN)
set corner $::env(FIGURES_CORNER)
set results $::env(FIGURES_RESULTS)
set lines {}

proc say {text} {
  lappend ::lines $text
}

# A figure that cannot be read stops the session without a report, so the make target fails.
proc fail {text} {
  puts stderr "integration figures: $text"
  exit 1
}

proc ps {value} {
  return [format "%.1f ps" $value]
}

# DATABASE AND CONSTRAINTS
if {$corner ni {slow fast}} {
  fail "corner '$corner' is neither slow nor fast"
}
foreach file {6_final.odb 6_final.sdc 6_final.spef} {
  if {![file readable $results/$file]} {
    fail "$results/$file cannot be read"
  }
}
suppress_message STA 1212
foreach lib $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $lib
}
read_db $results/6_final.odb
read_sdc $results/6_final.sdc
read_spef $results/6_final.spef

# Functional mode: scan shift off
set_case_analysis 0 [get_ports scan_en]

set channel [open $results/6_final.sdc]
set sdc [read $channel]
close $channel
say "=== run $run, $corner corner: $results/6_final.odb, 6_final.spef, 6_final.sdc"
say ""

# S_CSI COMBINATIONAL ARC
# The arc is the delay from the input port to s_csi_tready, both at the block's pins. The budgets are read
# from the run's SDC, and the margin is what is left of one core_clk period after both of them and the arc.
proc port_delay {command port min_max} {
  set pattern [format {%s ([0-9.]+) -clock \[get_clocks \{core_clk\}\] -%s [^\n]*\[get_ports \{%s\}\]} \
    $command $min_max $port]
  if {![regexp $pattern $::sdc -> value]} {
    fail "no $command -$min_max for $port in the SDC"
  }
  return $value
}

proc json_number {text key} {
  if {![regexp [format {"%s": ([-0-9.e+]+)} $key] $text -> value]} {
    fail "no $key in the path report"
  }
  return [expr {$value * 1e12}]
}

# Start arrival, end arrival and slack of the worst path, in ps.
proc arc_path {from min_max} {
  sta::redirect_string_begin
  report_checks -from [get_ports $from] -to [get_ports s_csi_tready] -path_delay $min_max -format json
  set text [sta::redirect_string_end]
  if {![regexp {"source_path": \[\s*\{[^\}]*"pin": "([^"]+)",[^\}]*"arrival": ([-0-9.e+]+)} $text -> pin start]} {
    fail "no start point in the $min_max path report from $from"
  }
  if {$pin ne $from} {
    fail "the $min_max path from $from starts at $pin"
  }
  return [list [expr {$start * 1e12}] [json_number $text data_arrival_time] [json_number $text slack]]
}

set period [get_property [get_clocks core_clk] period]
set ready_budget [port_delay set_output_delay s_csi_tready max]
say "s_csi to s_csi_tready, combinational (run $run, $corner corner)"
say [format "  %-13s %9s %9s %9s %14s %11s" port input arc_max arc_min "period margin" "setup slack" ]
foreach port {s_csi_tvalid s_csi_tlast s_csi_tuser} {
  set input_budget [port_delay set_input_delay $port max]
  if {[llength [find_timing_paths -from [get_ports $port] -to [get_ports s_csi_tready] -path_delay min_max]] == 0} {
    if {[llength [find_timing_paths -from [get_ports $port] -path_delay max]] == 0} {
      fail "$port reaches no timed endpoint"
    }
    if {[llength [find_timing_paths -from [get_ports $port] -to [get_ports s_csi_tready] -unconstrained]] != 0} {
      fail "$port reaches s_csi_tready only on an unconstrained path"
    }
    say [format "  %-13s %9s   no path to s_csi_tready (s_csi_tready does not depend on it)" $port [ps $input_budget]]
    continue
  }
  lassign [arc_path $port max] start_max end_max setup_slack
  lassign [arc_path $port min] start_min end_min hold_slack
  set arc_max [expr {$end_max - $start_max}]
  set arc_min [expr {$end_min - $start_min}]
  set margin [expr {$period - $input_budget - $arc_max - $ready_budget}]
  say [format "  %-13s %9s %9s %9s %14s %11s" $port [ps $input_budget] [ps $arc_max] [ps $arc_min] [ps $margin] \
    [ps $setup_slack]]
  lappend hold_slacks [ps $hold_slack]
}
say [format "  period %s, s_csi_tready budget %s; margin = period - input budget - arc (max) - ready budget" \
  [ps $period] [ps $ready_budget]]
say "  setup slack includes the setup uncertainty, the derates and the driver model; hold slack [join $hold_slacks {, }]"
say ""

# CLOCK ARRIVAL AT THE PORT REGISTERS
# A port register captures from an input port or launches to an output port on some timed path. Arrivals
# are counted from the clock port, the SDC's driving cell on that port included.
proc register_clock_pin {path} {
  foreach pin [$path pins] {
    if {[get_property $pin is_register_clock]} {
      return $pin
    }
  }
  return ""
}

proc port_registers {inputs outputs} {
  set clock_pins {}
  foreach path_end [find_timing_paths -from [get_ports $inputs] -path_delay max -group_path_count 100000 \
                      -endpoint_path_count 1] {
    if {[$path_end is_output_delay]} {
      continue
    }
    set cell [get_cells -of_objects [$path_end pin]]
    foreach pin [get_pins -of_objects $cell] {
      if {[get_property $pin is_register_clock]} {
        dict set clock_pins [get_full_name $pin] $pin
      }
    }
  }
  foreach path_end [find_timing_paths -to [get_ports $outputs] -path_delay max -group_path_count 100000 \
                      -endpoint_path_count 1000 -unique_paths_to_endpoint] {
    set pin [register_clock_pin [$path_end path]]
    if {$pin ne ""} {
      dict set clock_pins [get_full_name $pin] $pin
    }
  }
  return $clock_pins
}

proc reference_pin {port} {
  set pattern [format {-max [^\n]*-reference_pin \[get_pins \{([^\}]+)\}\] \[get_ports \{%s\}\]} $port]
  if {![regexp -- $pattern $::sdc -> name]} {
    fail "no reference pin for $port in the SDC"
  }
  return $name
}

say "Clock arrival at the port registers, from the clock port (run $run, $corner corner)"
say [format "  %-10s %9s %9s %9s %9s %9s  %s" clock registers earliest latest "mean late" reference "latest register"]
foreach {clock inputs outputs budget_port} {
  core_clk {s_csi_tdata[*] s_csi_tvalid s_csi_tlast s_csi_tuser} {s_csi_tready} s_csi_tready
  fabric_clk {m_spec_tready} {m_spec_tdata[*] m_spec_tvalid m_spec_tlast m_spec_tuser[*]} m_spec_tvalid
} {
  set clock_pins [port_registers $inputs $outputs]
  if {[dict size $clock_pins] == 0} {
    fail "no port registers found on $clock"
  }
  set earliest ""
  set latest ""
  set sum 0.0
  foreach {name pin} $clock_pins {
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {![string is double -strict $early] || ![string is double -strict $late] || abs($late) > 1e6} {
      fail "no $clock arrival at $name"
    }
    if {$earliest eq "" || $early < $earliest} {
      set earliest $early
    }
    if {$latest eq "" || $late > $latest} {
      set latest $late
      set latest_name $name
    }
    set sum [expr {$sum + $late}]
  }
  set reference [get_pins [reference_pin $budget_port]]
  say [format "  %-10s %9d %9s %9s %9s %9s  %s" $clock [dict size $clock_pins] [ps $earliest] [ps $latest] \
    [ps [expr {$sum / [dict size $clock_pins]}]] [ps [get_property $reference arrival_max_rise]] $latest_name]
}
say "  earliest is the early (hold) arrival, latest and mean the late (setup) arrival; the port budgets count"
say "  from the reference register's clock pin named in the SDC (its late arrival given)"
say ""

if {$corner ne "slow"} {
  set channel [open $::env(FIGURES_OUT) w]
  puts $channel [join $lines "\n"]
  close $channel
  exit 0
}

# LAYOUT FIGURES
# These do not depend on the corner, so only the slow session gives them.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

proc um {value} {
  return [format "%.3f" [expr {double($value) / $::dbu}]]
}

# SCAN CHAINS
# Each chain is followed from scan_in through buffers and inverters to the next SI pin, and from that
# register's QN, until it reaches a scan_out port.
proc next_scan_stage {net} {
  set found {}
  set pending [list $net]
  while {[llength $pending] > 0} {
    set pending [lassign $pending net]
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend found [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getIoType] ne "INPUT"} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDF* $master] && [[$iterm getMTerm] getName] eq "SI"} {
        lappend found [list register $inst]
      } elseif {[regexp {^(BUF|HB|INV)} $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [$output getNet]
          }
        }
      }
    }
  }
  return $found
}

# The timer's names drop the escapes that the database keeps before brackets.
set fabric_registers {}
foreach cell [all_registers -clock fabric_clk -cells] {
  dict set fabric_registers [string map {\\ ""} [get_full_name $cell]] 1
}
set core_registers {}
foreach cell [all_registers -clock core_clk -cells] {
  dict set core_registers [string map {\\ ""} [get_full_name $cell]] 1
}

say "Scan chains (run $run)"
say [format "  %-6s %-13s %-14s %9s  %s" chain input output registers clock]
set chained 0
for {set index 0} {[$block findBTerm "scan_in\[$index\]"] ne "NULL"} {incr index} {
  set net [[$block findBTerm "scan_in\[$index\]"] getNet]
  set length 0
  set clocks {}
  while {1} {
    if {$net eq "NULL"} {
      fail "scan chain $index ends on an unconnected pin after $length registers"
    }
    set found [next_scan_stage $net]
    if {[llength $found] != 1} {
      fail "scan chain $index has [llength $found] next stages after $length registers"
    }
    lassign [lindex $found 0] kind object
    if {$kind eq "port"} {
      if {$object ne "scan_out\[$index\]"} {
        fail "scan chain $index ends at $object"
      }
      break
    }
    incr length
    set name [string map {\\ ""} [$object getName]]
    if {[dict exists $fabric_registers $name]} {
      dict set clocks fabric_clk 1
    } elseif {[dict exists $core_registers $name]} {
      dict set clocks core_clk 1
    } else {
      dict set clocks none 1
    }
    if {$length > 100000} {
      fail "scan chain $index does not end"
    }
    set net [[$object findITerm QN] getNet]
  }
  incr chained $length
  say [format "  %-6d %-13s %-14s %9d  %s" $index "scan_in\[$index\]" "scan_out\[$index\]" $length \
    [join [dict keys $clocks] ", "]]
}
if {$index == 0} {
  fail "no scan_in ports in the database"
}
say "  $index chains, $chained scan registers, shift enable scan_en"
say ""

# SUPPLY STRAPS AND PINS
# Straps are the supply shapes longer than half the core in either direction, rails are the follow-pin
# shapes, and every shape of a via stack is left out.
set core [$block getCoreArea]
say "Supply straps and pins (run $run)"
say [format "  %-4s %-6s %-10s %6s %9s %18s %14s %14s" net layer direction count width "same-net pitch" first last]
foreach name {VDD VSS} {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    fail "no $name net"
  }
  set straps {}
  set rails {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        continue
      }
      set layer [[$box getTechLayer] getName]
      set horizontal [expr {[$box getDX] > [$box getDY]}]
      if {[$box getWireShapeType] eq "FOLLOWPIN"} {
        dict lappend rails $layer [expr {([$box yMin] + [$box yMax]) / 2}]
        continue
      }
      if {$horizontal && [$box getDX] > [$core dx] / 2} {
        dict lappend straps "$layer horizontal [$box getDY]" [expr {([$box yMin] + [$box yMax]) / 2}]
      } elseif {!$horizontal && [$box getDY] > [$core dy] / 2} {
        dict lappend straps "$layer vertical [$box getDX]" [expr {([$box xMin] + [$box xMax]) / 2}]
      }
    }
  }
  if {[dict size $straps] == 0} {
    fail "no $name straps"
  }
  foreach key [lsort [dict keys $straps]] {
    lassign $key layer direction width
    set centers [lsort -integer -unique [dict get $straps $key]]
    set pitches [lsort -integer -unique [lmap a [lrange $centers 0 end-1] b [lrange $centers 1 end] {expr {$b - $a}}]]
    say [format "  %-4s %-6s %-10s %6d %9s %18s %14s %14s" $name $layer $direction [llength $centers] \
      "[um $width] um" "[join [lmap pitch $pitches {um $pitch}] {, }] um" "[um [lindex $centers 0]] um" \
      "[um [lindex $centers end]] um"]
  }
  foreach layer [lsort [dict keys $rails]] {
    set centers [lsort -integer -unique [dict get $rails $layer]]
    say [format "  %-4s %-6s %-10s %6d %9s   rails on every cell row" $name $layer "follow-pin" [llength $centers] ""]
  }
  set pins {}
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    fail "no $name pin"
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      dict incr pins "[[$box getTechLayer] getName] [um [$box getDX]] x [um [$box getDY]] um"
    }
  }
  foreach {shape count} $pins {
    say "  $name pins: $count shapes on $shape"
  }
}
say [format "  positions are strap centres from the die origin; core %s x %s um" [um [$core dx]] [um [$core dy]]]
say ""

# RESERVED TRACKS
say "Reserved routing tracks, from the obstructions in the database (run $run)"
foreach layer_name {M6 M7} {
  set layer [$tech findLayer $layer_name]
  set vertical [expr {[$layer getDirection] eq "VERTICAL"}]
  set grid [$block findTrackGrid $layer]
  set tracks [expr {$vertical ? [$grid getGridX] : [$grid getGridY]}]
  set centers {}
  set widths {}
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] ne $layer_name} {
      continue
    }
    if {$vertical} {
      lappend centers [expr {([$box xMin] + [$box xMax]) / 2}]
      dict set widths [$box getDX] 1
    } else {
      lappend centers [expr {([$box yMin] + [$box yMax]) / 2}]
      dict set widths [$box getDY] 1
    }
  }
  if {[llength $centers] == 0} {
    fail "no reserved $layer_name tracks in the database"
  }
  set centers [lsort -integer $centers]
  set pitches [lsort -integer -unique [lmap a [lrange $centers 0 end-1] b [lrange $centers 1 end] {expr {$b - $a}}]]
  set on_grid [llength [lmap center $centers {expr {$center in $tracks ? 1 : [continue]}}]]
  set axis [expr {$vertical ? "x" : "y"}]
  say [format "  %s: %d of %d tracks (%s), width %s um, at %s = %s + k x %s um (k = 0 to %d), %d on the track grid" \
    $layer_name [llength $centers] [llength $tracks] [expr {$vertical ? "vertical" : "horizontal"}] \
    [join [lmap width [dict keys $widths] {um $width}] ", "] $axis [um [lindex $centers 0]] \
    [join [lmap pitch $pitches {um $pitch}] " or "] [expr {[llength $centers] - 1}] $on_grid]
}
say ""

set channel [open $::env(FIGURES_OUT) w]
puts $channel [join $lines "\n"]
close $channel
