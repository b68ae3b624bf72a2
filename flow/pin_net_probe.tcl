# PIN NET PROBE
# For the instance pin named in PROBE_PIN (instance name, a slash, the pin), prints the net on it, its driver,
# its sinks, whether the trunk stage counts it as a trunk net, its routed wire length on each layer and the
# half-perimeter of its pins' boxes (make probe PROBE_SCRIPT=flow/pin_net_probe.tcl PROBE_ODB=.../6_final.odb
# PROBE_PIN='inst/CLK'). Stops if the pin, its net or its wiring is missing.
source $::env(MSE_PROJECT_DIR)/flow/trunk_common.tcl
read_db $::env(PROBE_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set pin $::env(PROBE_PIN)
set cut [string last / $pin]
set inst [$block findInst [string range $pin 0 [expr {$cut - 1}]]]
if {$inst eq "NULL"} {
  utl::error FLW 1095 "No instance for the pin $pin."
}
set iterm [$inst findITerm [string range $pin [expr {$cut + 1}] end]]
if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
  utl::error FLW 1096 "The pin $pin is missing or has no net."
}
set net [$iterm getNet]
if {[$net getWire] eq "NULL"} {
  utl::error FLW 1097 "The net [$net getName] has no wiring."
}
set driver [$net getFirstOutput]
set lengths {}
foreach shape [wire_shapes $net] {
  lassign $shape layer x0 y0 x1 y1 kind
  if {$kind eq "wire"} {
    dict incr lengths $layer [expr {max($x1 - $x0, $y1 - $y0)}]
  }
}
set xs {}
set ys {}
foreach other [$net getITerms] {
  set box [$other getBBox]
  lappend xs [$box xMin] [$box xMax]
  lappend ys [$box yMin] [$box yMax]
}
set trunk [expr {[$net getName] in [lmap trunk_net [trunk_nets $block] {$trunk_net getName}]}]
puts "net [$net getName], wire type [$net getWireType], trunk net $trunk"
puts "driver [[$driver getInst] getName] [[[$driver getInst] getMaster] getName], [expr {[llength [$net getITerms]] - 1}] sinks"
puts "wire length (um): [join [lmap {layer length} $lengths {format "%s %.1f" $layer [expr {double($length) / $dbu}]}] {, }]"
puts [format "pins' half-perimeter: %.1f um" [expr {double([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
  + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / $dbu}]]
