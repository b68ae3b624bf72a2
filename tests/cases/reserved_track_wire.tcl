read_db $::env(GOOD_ODB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]

# RESERVED TRACK
# The yield rules keep every fourth M7 track from the fourth one on. The one nearest the middle of the core is used.
set layer [$tech findLayer M7]
set tracks [[$block findTrackGrid $layer] getGridX]
set core [$block getCoreArea]
set middle [expr {([$core xMin] + [$core xMax]) / 2}]
set track ""
for {set i 3} {$i < [llength $tracks]} {incr i 4} {
  set center [lindex $tracks $i]
  if {$track eq "" || abs($center - $middle) < abs($track - $middle)} {
    set track $center
  }
}

# SIGNAL NET
# The routed signal net whose driver lies nearest to that track gets a 2 um M7 wire on it, level with the driver.
set chosen ""
set distance ""
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || [$net getWire] eq "NULL"} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set box [$iterm getBBox]
      set offset [expr {abs(([$box xMin] + [$box xMax]) / 2 - $track)}]
      if {$distance eq "" || $offset < $distance} {
        set chosen $net
        set distance $offset
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
      }
    }
  }
}
if {$chosen eq ""} {
  puts "reserved_track_wire: no routed signal net"
  exit 1
}

set encoder [odb::dbWireEncoder]
$encoder append [$chosen getWire]
$encoder newPath $layer ROUTED
$encoder addPoint $track $y
$encoder addPoint $track [expr {$y + 2 * $dbu}]
$encoder end
puts [format "reserved_track_wire: M7 wire on %s at x %.3f um, y %.3f to %.3f um" [$chosen getName] \
  [expr {double($track) / $dbu}] [expr {double($y) / $dbu}] [expr {double($y) / $dbu + 2}]]

write_db $::env(BAD_ODB)
