read_db $::env(GOOD_ODB)
set block [ord::get_db_block]

# History bank 0 is mirrored so that its pins face west, away from its pair's channel, in the same place.
set inst [$block findInst u_history/u_bank0/u_ram]
if {$inst eq "NULL"} {
  puts "flipped_bank: no u_history/u_bank0/u_ram"
  exit 1
}
set x [[$inst getBBox] xMin]
set y [[$inst getBBox] yMin]
set before [$inst getOrient]
set status [$inst getPlacementStatus]
$inst setPlacementStatus PLACED
$inst setOrient R0
$inst setLocation $x $y
$inst setPlacementStatus $status
puts "flipped_bank: [$inst getName] from $before to [$inst getOrient]"

write_db $::env(BAD_ODB)
