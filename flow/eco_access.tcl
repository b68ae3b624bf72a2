# ECO PIN ACCESS PROBE
# Runs the ECO up to its detailed route and lists each changed cell with the cells that abut it in its row,
# and where the pin matched by the pattern ECO_ACCESS_INST stands relative to them.
set channel [open $::env(MSE_PROJECT_DIR)/flow/eco.tcl]
set text [read $channel]
close $channel
set cut [string first "global_route -end_incremental" $text]
eval [string range $text 0 [expr {$cut - 1}]]

set dbu [$block getDbUnitsPerMicron]
proc um {value} {
  return [format %.3f [expr {double($value) / $::dbu}]]
}
proc describe {inst} {
  set box [$inst getBBox]
  return "[$inst getName] [[$inst getMaster] getName] [$inst getOrient]\
    x [um [$box xMin]]-[um [$box xMax]] y [um [$box yMin]] [$inst getPlacementStatus]"
}
proc row_neighbours {inst reach} {
  set box [$inst getBBox]
  set found {}
  foreach other [$::block getInsts] {
    if {$other eq $inst || [[$other getMaster] getType] ne "CORE"} {
      continue
    }
    set obox [$other getBBox]
    if {[$obox yMin] != [$box yMin]} {
      continue
    }
    if {[$obox xMax] >= [$box xMin] - $reach && [$obox xMin] <= [$box xMax] + $reach} {
      lappend found $other
    }
  }
  return $found
}
set reach [expr {2 * $dbu}]
foreach name [lsort [dict keys $changed]] {
  set inst [$block findInst $name]
  puts "CHANGED [describe $inst]"
  if {[dict exists $before $name]} {
    puts "  BEFORE [dict get $before $name]"
  }
  foreach other [row_neighbours $inst $reach] {
    puts "  NEAR [describe $other]"
  }
}
set pin_inst ""
foreach inst [$block getInsts] {
  if {[string match $::env(ECO_ACCESS_INST) [$inst getName]]} {
    set pin_inst $inst
  }
}
if {$pin_inst eq ""} {
  utl::error FLW 1090 "No instance matches $::env(ECO_ACCESS_INST)."
}
puts "TARGET [describe $pin_inst]"
foreach other [row_neighbours $pin_inst [expr {4 * $dbu}]] {
  set mark [expr {[dict exists $changed [$other getName]] ? "changed" : ""}]
  puts "  NEAR [describe $other] $mark"
}
set tbox [$pin_inst getBBox]
foreach name [dict keys $changed] {
  set box [[$block findInst $name] getBBox]
  set dx [expr {abs(([$box xMin] + [$box xMax]) - ([$tbox xMin] + [$tbox xMax])) / 2}]
  set dy [expr {abs(([$box yMin] + [$box yMax]) - ([$tbox yMin] + [$tbox yMax])) / 2}]
  puts "DISTANCE $name [um $dx] [um $dy]"
}
