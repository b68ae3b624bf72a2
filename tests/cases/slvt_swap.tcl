read_db $::env(GOOD_ODB)
set block [ord::get_db_block]
set db [ord::get_db]

# SHARE BEFORE
set logic_cells 0
set slvt_cells 0
set swappable {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE"} {
    continue
  }
  incr logic_cells
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr slvt_cells
  } elseif {[regexp {^(.*_ASAP7_75t_)(R|L)$} [$master getName]]} {
    lappend swappable $inst
  }
}
set before $slvt_cells

# SWAP
# RVT and LVT cells take their SLVT twin, in database order, until 40% of the logic cells are SLVT.
set target [expr {int(ceil(0.40 * $logic_cells))}]
foreach inst $swappable {
  if {$slvt_cells >= $target} {
    break
  }
  regsub {_(R|L)$} [[$inst getMaster] getName] {_SL} twin_name
  set twin [$db findMaster $twin_name]
  if {$twin ne "NULL" && [$inst swapMaster $twin]} {
    incr slvt_cells
  }
}
puts [format "slvt_swap: SLVT cells %d to %d of %d (%.1f%% to %.1f%%)" $before $slvt_cells $logic_cells \
  [expr {100.0 * $before / $logic_cells}] [expr {100.0 * $slvt_cells / $logic_cells}]]
if {$slvt_cells < $target} {
  puts "slvt_swap: only $slvt_cells SLVT cells, $target wanted"
  exit 1
}

write_db $::env(BAD_ODB)
