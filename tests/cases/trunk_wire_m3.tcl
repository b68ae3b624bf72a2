read_db $::env(GOOD_ODB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

# TRUNK NET
# A net two levels below the core_clk port that drives a clock buffer with a loaded output is a trunk net.
proc drives_tree {net} {
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || ![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
      continue
    }
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        return [$output getNet]
      }
    }
  }
  return ""
}
set net [[$block findBTerm core_clk] getNet]
for {set level 0} {$level < 2} {incr level} {
  set next [drives_tree $net]
  if {$next eq "" || [drives_tree $next] eq ""} {
    break
  }
  set net $next
}
if {[drives_tree $net] eq "" || [$net getWire] eq "NULL"} {
  puts "trunk_wire_m3: no routed trunk net below core_clk"
  exit 1
}

# PLACE OF THE WIRE
# A 5 um M3 wire goes on the first M3 track, along a 10 um grid over the core, that is more than 10 um away from
# every pin of the net.
set pins {}
foreach iterm [$net getITerms] {
  lappend pins [$iterm getBBox]
}
foreach bterm [$net getBTerms] {
  lappend pins [$bterm getBBox]
}
set layer [$tech findLayer M3]
set tracks [[$block findTrackGrid $layer] getGridX]
set pitch [expr {[lindex $tracks 1] - [lindex $tracks 0]}]
set core [$block getCoreArea]
set margin [expr {10 * $dbu}]
set found 0
for {set x [expr {[$core xMin] + $margin}]} {$x < [$core xMax] - $margin && !$found} {incr x $margin} {
  set track [expr {[lindex $tracks 0] + (($x - [lindex $tracks 0]) / $pitch) * $pitch}]
  for {set y [expr {[$core yMin] + $margin}]} {$y < [$core yMax] - $margin && !$found} {incr y $margin} {
    set clear 1
    foreach box $pins {
      if {$track > [$box xMin] - $margin && $track < [$box xMax] + $margin
          && $y + 5 * $dbu > [$box yMin] - $margin && $y < [$box yMax] + $margin} {
        set clear 0
        break
      }
    }
    if {$clear} {
      set found 1
      set wire_x $track
      set wire_y $y
    }
  }
}
if {!$found} {
  puts "trunk_wire_m3: no place 10 um clear of the pins of [$net getName]"
  exit 1
}

set encoder [odb::dbWireEncoder]
$encoder append [$net getWire]
$encoder newPath $layer ROUTED
$encoder addPoint $wire_x $wire_y
$encoder addPoint $wire_x [expr {$wire_y + 5 * $dbu}]
$encoder end
puts [format "trunk_wire_m3: M3 wire on %s at x %.3f um, y %.3f to %.3f um" [$net getName] \
  [expr {double($wire_x) / $dbu}] [expr {double($wire_y) / $dbu}] [expr {double($wire_y) / $dbu + 5}]]

write_db $::env(BAD_ODB)
