# SHAPE PROBE
# Prints every routed shape (wires and vias, with net and wire type), every instance pin (its bounding box) and every obstruction
# that touches the box PROBE_BOX (x0 y0 x1 y1 in um), then runs the router's rule check in that box twice: on
# the database as read, and again with the FIXED nets among them set ROUTED, as the sign-off's routing check
# sets every net
# (make probe PROBE_SCRIPT=flow/shape_probe.tcl PROBE_ODB=.../6_final.odb PROBE_BOX='164.3 142.5 165.3 143.5').
# Stops if the box is not four numbers or the database has no routed net in it.
source $::env(MSE_PROJECT_DIR)/flow/trunk_common.tcl
read_db $::env(PROBE_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set box_um $::env(PROBE_BOX)
if {[llength $box_um] != 4} {
  utl::error FLW 1098 "PROBE_BOX must be four numbers in um: $box_um"
}
set box [lmap value $box_um { expr {round($value * $dbu)} }]
proc um {value} {
  return [format %.3f [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]]
}
proc touches {box x0 y0 x1 y1} {
  lassign $box a0 b0 a1 b1
  return [expr {$x0 <= $a1 && $x1 >= $a0 && $y0 <= $b1 && $y1 >= $b0}]
}

set nets_in_box {}
foreach net [$block getNets] {
  foreach shape [wire_shapes $net] {
    lassign $shape layer x0 y0 x1 y1 kind
    if {[touches $box $x0 $y0 $x1 $y1]} {
      puts "shape [$net getName] [$net getWireType] [first_wire_type $net] $kind $layer\
        [um $x0] [um $y0] [um $x1] [um $y1]"
      dict set nets_in_box [$net getName] 1
    }
  }
}
if {[dict size $nets_in_box] == 0} {
  utl::error FLW 1099 "No routed shape touches $box_um."
}
foreach inst [$block getInsts] {
  set bbox [$inst getBBox]
  if {![touches $box [$bbox xMin] [$bbox yMin] [$bbox xMax] [$bbox yMax]]} {
    continue
  }
  puts "inst [$inst getName] [[$inst getMaster] getName] [$inst getOrient] [um [$bbox xMin]] [um [$bbox yMin]]"
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] in {POWER GROUND}} {
      continue
    }
    set net_name [expr {$net eq "NULL" ? "-" : [$net getName]}]
    set pin_box [$iterm getBBox]
    puts "pin [$inst getName]/[[$iterm getMTerm] getName] $net_name bounding box\
      [um [$pin_box xMin]] [um [$pin_box yMin]] [um [$pin_box xMax]] [um [$pin_box yMax]]"
  }
}
foreach obstruction [$block getObstructions] {
  set bbox [$obstruction getBBox]
  if {[touches $box [$bbox xMin] [$bbox yMin] [$bbox xMax] [$bbox yMax]]} {
    puts "obstruction [[$bbox getTechLayer] getName] [um [$bbox xMin]] [um [$bbox yMin]] [um [$bbox xMax]]\
      [um [$bbox yMax]]"
  }
}

set out $::env(PROBE_OUT)
drt::check_drc -box $box -output_file $out/as_read.rpt -marker_name as_read
puts "check as read: [[$block findMarkerCategory as_read] getMarkerCount] markers"
foreach name [dict keys $nets_in_box] {
  set net [$block findNet $name]
  if {[$net getWireType] eq "FIXED" || [first_wire_type $net] eq "FIXED"} {
    set problem [set_wire_type $net ROUTED]
    if {$problem ne ""} {
      utl::error FLW 1094 "$name: wiring changed when set ROUTED: $problem"
    }
    puts "set ROUTED: $name"
  }
}
drt::check_drc -box $box -output_file $out/routed.rpt -marker_name routed
puts "check with the box's nets ROUTED: [[$block findMarkerCategory routed] getMarkerCount] markers"
