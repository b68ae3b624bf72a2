# CLOCK SLEW PROBE
# Reads a routed database of the run (its file in PROBE_ODB, its SDC beside it) with the parasitics in
# PROBE_SPEF_SLOW and PROBE_SPEF_FAST (one SPEF for each of the flow's corners) and prints, for the
# PROBE_COUNT register clock pins with the highest slew, the pin's slew, its net, the net's driver with the
# slew at the driver's input and output, the driver's cell and the net's sink count and routed length on each
# layer, so that a slow pin can be told apart as a wire's or a driver's (make probe PROBE_SCRIPT=flow/clock_slew_probe.tcl
# PROBE_ODB=.../6_final.odb PROBE_SPEF_SLOW=... PROBE_SPEF_FAST=...). Stops if a SPEF is missing.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(MSE_PROJECT_DIR)/flow/trunk_common.tcl
load_design [file tail $::env(PROBE_ODB)] [file rootname [file tail $::env(PROBE_ODB)]].sdc
set_propagated_clock [all_clocks]
foreach {corner variable} {slow PROBE_SPEF_SLOW fast PROBE_SPEF_FAST} {
  if {![info exists ::env($variable)] || ![file exists $::env($variable)]} {
    utl::error FLW 1093 "$variable names no SPEF file."
  }
  read_spef -corner $corner $::env($variable)
}
set count [expr {[info exists ::env(PROBE_COUNT)] ? $::env(PROBE_COUNT) : 30}]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# The slew that the session reads at a pin, the larger of rise and fall. Switching the command corner with
# sta::set_cmd_scene did not change it (clock-slew-dev16 read the same figures for both), and the figures
# equal the sign-off's slow-corner report, so they are the slow corner's.
proc slew_ps {pin_name} {
  set pin [get_pins $pin_name]
  set vertex [lindex [$pin vertices] 0]
  set worst 0.0
  foreach rf {rise fall} {
    set worst [expr {max($worst, [$vertex slew $rf max])}]
  }
  return $worst
}

set rows {}
foreach pin [all_registers -clock_pins] {
  set name [get_full_name $pin]
  lappend rows [list [slew_ps $name] $name]
}
set rows [lrange [lsort -real -decreasing -index 0 $rows] 0 [expr {$count - 1}]]
set seen_nets {}
foreach row $rows {
  lassign $row worst name
  set iterm [sta::sta_to_db_pin [get_pins $name]]
  set net [$iterm getNet]
  set net_name [$net getName]
  puts [format "pin %.1f ps %s net %s" [expr {$worst * 1e12}] $name $net_name]
  if {[dict exists $seen_nets $net_name]} {
    continue
  }
  dict set seen_nets $net_name 1
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    puts "  net $net_name: no instance drives it"
    continue
  }
  set driver_inst [$driver getInst]
  set driver_name [$driver_inst getName]
  set lengths {}
  foreach shape [wire_shapes $net] {
    lassign $shape layer x0 y0 x1 y1 kind
    if {$kind eq "wire"} {
      dict incr lengths $layer [expr {max($x1 - $x0, $y1 - $y0)}]
    }
  }
  set text {}
  dict for {layer length} $lengths {
    lappend text "$layer [format %.1f [expr {double($length) / $dbu}]]"
  }
  set slews {}
  foreach term {A Y} {
    lappend slews "$term [format %.1f [expr {[slew_ps $driver_name/$term] * 1e12}]]"
  }
  puts "  net $net_name: driver $driver_name [[$driver_inst getMaster] getName],\
    [expr {[llength [$net getITerms]] - 1}] sinks, wire (um) [join $text {, }]; driver slew (ps) [join $slews {, }]"
}
