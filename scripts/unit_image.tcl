read_db $::env(UNIT_IMAGE_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set channel [open $::env(UNIT_IMAGE_BOXES) w]

proc box {rect} {
  global dbu
  return [format "%.3f %.3f %.3f %.3f" [expr {double([$rect xMin]) / $dbu}] [expr {double([$rect yMin]) / $dbu}] \
    [expr {double([$rect xMax]) / $dbu}] [expr {double([$rect yMax]) / $dbu}]]
}

# OUTLINE
puts $channel "die [box [$block getDieArea]]"

# CELLS AND SRAMS
# Fillers, taps and decaps carry no function and are left out of the picture.
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    puts $channel "macro [$inst getName] [box [$inst getBBox]]"
  } elseif {[$master getType] eq "CORE"} {
    puts $channel "cell [$inst getName] [box [$inst getBBox]]"
    incr cells
  }
}

# SIGNAL PINS
set pins 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach shape [$bpin getBoxes] {
      puts $channel "pin [$bterm getName] [box $shape]"
      incr pins
    }
  }
}
close $channel
puts "unit image: $cells cells and $pins pin shapes of [$block getName] in $::env(UNIT_IMAGE_BOXES)"
