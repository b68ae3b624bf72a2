read_db $::env(GOOD_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]

# ROWS
# Fillers and decaps are left out, since they may stand in the padding.
set rows {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] eq "CORE_SPACER"} {
    continue
  }
  set box [$inst getBBox]
  dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$inst getName] $inst]
}

# CELL TO MOVE
# The first cell by name with five or more signal pins and a logic cell to its east, at least one site away,
# is moved east until it abuts that neighbour.
set candidates {}
dict for {y cells} $rows {
  set cells [lsort -integer -index 0 $cells]
  for {set i 0} {$i < [llength $cells] - 1} {incr i} {
    lassign [lindex $cells $i] x_min x_max name inst
    set master [$inst getMaster]
    if {![$master isCore] || [$inst getPlacementStatus] ni {PLACED SUGGESTED}} {
      continue
    }
    set signal_pins 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        incr signal_pins
      }
    }
    lassign [lindex $cells [expr {$i + 1}]] next_x_min next_x_max next_name next_inst
    if {$signal_pins >= 5 && [[$next_inst getMaster] getType] eq "CORE" && $next_x_min - $x_max >= $site_width} {
      lappend candidates [list $name $inst [expr {$next_x_min - $x_max}] $next_name]
    }
  }
}
if {[llength $candidates] == 0} {
  puts "unpadded_cell: no padded cell with a logic cell to its east"
  exit 1
}
lassign [lindex [lsort -index 0 $candidates] 0] name inst gap neighbour

lassign [$inst getLocation] x y
$inst setLocation [expr {$x + $gap}] $y
puts [format "unpadded_cell: %s (%s) moved %.3f um east to abut %s" $name [[$inst getMaster] getName] \
  [expr {double($gap) / $dbu}] $neighbour]

write_db $::env(BAD_ODB)
