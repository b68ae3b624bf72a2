# DATABASE
set routed_db [expr {[info exists ::env(YIELD_RULES_ODB)] ? $::env(YIELD_RULES_ODB) : ""}]
if {$routed_db eq "" || ![file readable $routed_db]} {
  puts "MISS database                           '$routed_db' cannot be read (target a routed database)"
  puts "mse:yield_rules  not counted, no routed database at '$routed_db'"
  puts "YIELD RULES: cannot run"
  exit 1
}
read_db $routed_db
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set misses 0
set figures {}

proc judge {name ok measured target} {
  global misses
  puts [format "%-4s %-38s %s (target %s)" [expr {$ok ? "PASS" : "MISS"}] $name $measured $target]
  if {!$ok} {
    incr misses
  }
}

proc um {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}

puts "database: $routed_db"

# Every shape of a routed net, as {layer x_min y_min x_max y_max}, vias split into their metal boxes.
proc wire_shapes {wire} {
  set shapes {}
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        set x [expr {[$shape xMin] - [[$via getBBox] xMin]}]
        set y [expr {[$shape yMin] - [[$via getBBox] yMin]}]
        set bottom [[$via getBottomLayer] getName]
        set top [[$via getTopLayer] getName]
        foreach box [$via getBoxes] {
          set layer [$box getTechLayer]
          if {[$layer getType] eq "ROUTING"} {
            set side [expr {[$layer getName] eq $bottom ? "up" : "down"}]
            lappend shapes [list [$layer getName] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
              [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}] via $side]
          }
        }
      } else {
        lappend shapes [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] \
          [$shape yMax] wire]
      }
    }
  }
  return $shapes
}

proc swire_shapes {net} {
  set shapes {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getBlockVia]
        if {$via eq "NULL"} {
          set via [$box getTechVia]
        }
        lassign [$box getViaXY] x y
        foreach part [$via getBoxes] {
          set layer [$part getTechLayer]
          if {[$layer getType] eq "ROUTING"} {
            lappend shapes [list [$layer getName] [expr {$x + [$part xMin]}] [expr {$y + [$part yMin]}] \
              [expr {$x + [$part xMax]}] [expr {$y + [$part yMax]}] via]
          }
        }
      } else {
        lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax] wire]
      }
    }
  }
  return $shapes
}

set routed_nets 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    incr routed_nets
  }
}
judge "database routed" [expr {$routed_nets > 0}] "$routed_nets nets with detailed wiring" "a routed database"
if {$routed_nets == 0} {
  lappend figures "database not routed"
}

# RESERVED TRACKS
# The tracks and their keep-out follow the flow's rule: every fourth M7 track and every eighth M6 track from
# the track grid, closed from the track centre out to the near edge of a wire on the next track.
set keepouts {}
set directions {}
foreach {layer_name every} {M7 4 M6 8} {
  set layer [$tech findLayer $layer_name]
  set grid [$block findTrackGrid $layer]
  set vertical [expr {[$layer getDirection] eq "VERTICAL"}]
  set tracks [expr {$vertical ? [$grid getGridX] : [$grid getGridY]}]
  set reach [expr {[lindex $tracks 1] - [lindex $tracks 0] - [$layer getWidth] / 2}]
  set buckets {}
  set count 0
  for {set i [expr {$every - 1}]} {$i < [llength $tracks]} {incr i $every} {
    set center [lindex $tracks $i]
    dict lappend buckets [expr {$center / 1000}] [list [expr {$center - $reach}] [expr {$center + $reach}]]
    incr count
  }
  dict set keepouts $layer_name $buckets
  dict set directions $layer_name $vertical
  puts "info $layer_name: $count reserved of [llength $tracks] tracks, keep-out [format %.3f [um $reach]] um each side"
}

proc on_reserved {shape} {
  upvar #0 keepouts keepouts directions directions
  lassign $shape layer x_min y_min x_max y_max
  if {![dict exists $keepouts $layer]} {
    return 0
  }
  set buckets [dict get $keepouts $layer]
  set low [expr {[dict get $directions $layer] ? $x_min : $y_min}]
  set high [expr {[dict get $directions $layer] ? $x_max : $y_max}]
  for {set bucket [expr {$low / 1000 - 1}]} {$bucket <= $high / 1000 + 1} {incr bucket} {
    if {[dict exists $buckets $bucket]} {
      foreach interval [dict get $buckets $bucket] {
        lassign $interval from to
        if {$high > $from && $low < $to} {
          return 1
        }
      }
    }
  }
  return 0
}

set reserved_hits {signal 0 clock 0 supply 0}
set examples {}
foreach net [$block getNets] {
  set kind [expr {[$net getSigType] in {POWER GROUND} ? "supply" : ([$net getSigType] eq "CLOCK" ? "clock" : "signal")}]
  set shapes [swire_shapes $net]
  if {[$net getWire] ne "NULL"} {
    set shapes [concat $shapes [wire_shapes [$net getWire]]]
  }
  foreach bterm [$net getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        lappend shapes [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax] pin]
      }
    }
  }
  foreach shape $shapes {
    if {[on_reserved $shape]} {
      dict incr reserved_hits $kind
      if {[llength $examples] < 5} {
        lassign $shape layer x_min y_min x_max y_max type
        lappend examples [format "%s %s %s on %s at (%.3f %.3f) (%.3f %.3f)" $kind $type [$net getName] $layer \
          [um $x_min] [um $y_min] [um $x_max] [um $y_max]]
      }
    }
  }
}

# Pins of placed masters (SRAMs and cells) on M6 and M7.
set master_pins {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![dict exists $master_pins [$master getName]]} {
    set boxes {}
    foreach mterm [$master getMTerms] {
      foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
          set layer [$box getTechLayer]
          if {$layer ne "NULL" && [$layer getName] in {M6 M7}} {
            lappend boxes [list [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
              [expr {[$mterm getSigType] in {POWER GROUND} ? "supply" : "signal"}]]
          }
        }
      }
    }
    dict set master_pins [$master getName] $boxes
  }
  set boxes [dict get $master_pins [$master getName]]
  if {[llength $boxes] == 0} {
    continue
  }
  set transform [$inst getTransform]
  foreach box $boxes {
    lassign $box layer x_min y_min x_max y_max kind
    set rect [odb::Rect]
    $rect init $x_min $y_min $x_max $y_max
    $transform apply $rect
    if {[on_reserved [list $layer [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]]} {
      dict incr reserved_hits $kind
      if {[llength $examples] < 5} {
        lappend examples "$kind pin of [$inst getName] on $layer"
      }
    }
  }
}

set reserved_total [expr {[dict get $reserved_hits signal] + [dict get $reserved_hits clock] + [dict get $reserved_hits supply]}]
foreach example $examples {
  puts "info on a reserved track: $example"
}
judge "shapes on reserved M6 and M7 tracks" [expr {$reserved_total == 0}] \
  "$reserved_total (signal [dict get $reserved_hits signal], clock [dict get $reserved_hits clock], supply [dict get $reserved_hits supply])" 0
if {$reserved_total > 0} {
  lappend figures "$reserved_total shapes on reserved tracks"
}

# CLOCK TRUNKS
# The tree is traced from the clock ports through buffers, inverters and clock gates. A trunk net drives at
# least one of those; a leaf net drives only register, latch and SRAM clock pins. A buffer or inverter that
# drives no net is one of the tree builder's dummy loads, which balance a leaf net's load: it is a sink of
# that leaf net and not part of the tree (on r4, counting them as tree cells made 1,031 leaf nets trunks).
proc tree_cell {inst} {
  if {![regexp {^(BUF|INV|HB|CKINV|ICG)} [[$inst getMaster] getName]]} {
    return 0
  }
  foreach output [$inst getITerms] {
    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
      return 1
    }
  }
  return 0
}
set trunks {}
set mixed {}
set leaves 0
set pending {}
foreach port {core_clk fabric_clk} {
  set bterm [$block findBTerm $port]
  if {$bterm ne "NULL" && [$bterm getNet] ne "NULL"} {
    lappend pending [$bterm getNet]
  }
}
set seen {}
while {[llength $pending] > 0} {
  set pending [lassign $pending net]
  if {[dict exists $seen $net]} {
    continue
  }
  dict set seen $net 1
  set drives_tree 0
  set drives_sinks 0
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getIoType] ne "INPUT"} {
      continue
    }
    set inst [$iterm getInst]
    if {![tree_cell $inst]} {
      set drives_sinks 1
      continue
    }
    if {[string match ICG* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] ne "CLK"} {
      continue
    }
    set drives_tree 1
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend pending [$output getNet]
      }
    }
  }
  if {$drives_tree} {
    lappend trunks $net
    dict set mixed $net $drives_sinks
  } else {
    incr leaves
  }
}
set mixed_count [llength [lsearch -all [dict values $mixed] 1]]
puts "info clock tree: [llength $trunks] trunk nets ($mixed_count of them also clock registers or SRAMs), $leaves leaf nets"

# PIN ACCESS
source [file join [file dirname [info script]] pin_access.tcl]
lassign [pin_access_reach $tech] access_x access_y
puts [format "info pin access: the pin's box grown by %.3f um in x and %.3f um in y" [um $access_x] [um $access_y]]
set low_layers {M1 M2 M3 M4 M5}

# CAUSES
# A wire on M5 whose only vias go up to M6 is a step between M6 tracks. A wire with a via from below and one
# going up continues a via stack from a pin. Anything else is a run on the layer, near a pin or away from one.
proc wire_cause {wire shapes reach} {
  lassign $wire layer x_min y_min x_max y_max
  set up 0
  set down 0
  foreach shape $shapes {
    lassign $shape via_layer via_x_min via_y_min via_x_max via_y_max type side
    if {$type ne "via" || $via_layer ne $layer} {
      continue
    }
    if {$via_x_max >= $x_min && $via_x_min <= $x_max && $via_y_max >= $y_min && $via_y_min <= $y_max} {
      incr $side
    }
  }
  if {$layer eq "M5" && $down == 0 && $up >= 2} {
    return "M5 step between M6 tracks"
  }
  if {$reach > 10 * $::dbu} {
    return "run more than 10 um from a pin"
  }
  if {$down > 0 && $up > 0} {
    return "landing jog of a pin's via stack"
  }
  return "run within 10 um of a pin"
}
set cause_counts {}
set cause_lengths {}
set trunk_shapes 0
set trunk_length 0
set mixed_shapes 0
set unrouted_trunks 0
set trunk_examples {}
set reach_counts {}
foreach net $trunks {
  if {[$net getWire] eq "NULL"} {
    incr unrouted_trunks
    continue
  }
  set pins {}
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    lappend pins [list [expr {[$box xMin] - $access_x}] [expr {[$box yMin] - $access_y}] \
      [expr {[$box xMax] + $access_x}] [expr {[$box yMax] + $access_y}]]
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend pins [list [expr {[$box xMin] - $access_x}] [expr {[$box yMin] - $access_y}] \
      [expr {[$box xMax] + $access_x}] [expr {[$box yMax] + $access_y}]]
  }
  set shapes [wire_shapes [$net getWire]]
  foreach shape $shapes {
    lassign $shape layer x_min y_min x_max y_max type
    if {$layer ni $low_layers || $type ne "wire"} {
      continue
    }
    set access 0
    foreach pin $pins {
      lassign $pin pin_x_min pin_y_min pin_x_max pin_y_max
      if {$x_min >= $pin_x_min && $y_min >= $pin_y_min && $x_max <= $pin_x_max && $y_max <= $pin_y_max} {
        set access 1
        break
      }
    }
    if {!$access} {
      # How far the wire reaches beyond the nearest pin's box, in whole um, for the distribution below.
      set reach ""
      foreach pin $pins {
        lassign $pin pin_x_min pin_y_min pin_x_max pin_y_max
        set beyond [expr {max(0, $pin_x_min + $access_x - $x_min, $x_max - $pin_x_max + $access_x,
                                 $pin_y_min + $access_y - $y_min, $y_max - $pin_y_max + $access_y)}]
        if {$reach eq "" || $beyond < $reach} {
          set reach $beyond
        }
      }
      dict incr reach_counts [expr {min(10, int(ceil(double($reach) / $dbu)))}]
      set cause [wire_cause $shape $shapes $reach]
      dict incr cause_counts $cause
      dict incr cause_lengths $cause [expr {max($x_max - $x_min, $y_max - $y_min)}]
      incr trunk_shapes
      incr mixed_shapes [dict get $mixed $net]
      set trunk_length [expr {$trunk_length + max($x_max - $x_min, $y_max - $y_min)}]
      if {[llength $trunk_examples] < 5} {
        lappend trunk_examples [format "%s on %s (%.3f %.3f) (%.3f %.3f)" [$net getName] $layer \
          [um $x_min] [um $y_min] [um $x_max] [um $y_max]]
      }
    }
  }
}
foreach example $trunk_examples {
  puts "info trunk wiring below M6: $example"
}
puts "info trunk wires below M6 on nets that also clock registers or SRAMs: $mixed_shapes of $trunk_shapes"
foreach cause [lsort [dict keys $cause_counts]] {
  puts [format "info trunk wires below M6 by cause: %s %d (%.1f um)" $cause [dict get $cause_counts $cause] \
    [um [dict get $cause_lengths $cause]]]
}
foreach reach [lsort -integer [dict keys $reach_counts]] {
  puts "info trunk wires below M6 reaching up to $reach um (10: 10 or more) beyond a pin of the net: [dict get $reach_counts $reach]"
}
set trunks_judged [expr {$routed_nets > 0 && [llength $trunks] > 0 && $unrouted_trunks == 0}]
if {!$trunks_judged} {
  judge "clock trunk wiring below M6" 0 \
    "not judged: [llength $trunks] trunk nets, $unrouted_trunks without wiring" "0, trunks routed on M6 and M7"
  lappend figures "clock trunks not judged ([expr {[llength $trunks] - $unrouted_trunks}] of [llength $trunks] trunk nets routed)"
} else {
  judge "clock trunk wiring below M6" [expr {$trunk_shapes == 0}] \
    [format "%d wires, %.3f um, on %d trunk nets" $trunk_shapes [um $trunk_length] [llength $trunks]] \
    "0 outside pin access"
  if {$trunk_shapes > 0} {
    lappend figures [format "%d trunk wires below M6 (%.1f um)" $trunk_shapes [um $trunk_length]]
  }
}

# PADDING
# Fillers and decaps may stand in the padding; every other cell is a neighbour.
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set rows {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] eq "CORE_SPACER"} {
    continue
  }
  set box [$inst getBBox]
  dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] $inst]
}
set qualifying_masters {}
set qualifying 0
set unpadded 0
set padding_examples {}
dict for {y cells} $rows {
  set cells [lsort -integer -index 0 $cells]
  set count [llength $cells]
  for {set i 0} {$i < $count} {incr i} {
    lassign [lindex $cells $i] x_min x_max inst
    set master [$inst getMaster]
    set name [$master getName]
    if {![dict exists $qualifying_masters $name]} {
      set signal_pins 0
      foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} {
          incr signal_pins
        }
      }
      dict set qualifying_masters $name [expr {[$master isCore] && $signal_pins >= 5}]
    }
    if {![dict get $qualifying_masters $name]} {
      continue
    }
    incr qualifying
    set left [expr {$i > 0 ? ($x_min - [lindex $cells [expr {$i - 1}] 1]) / $site_width : "edge"}]
    set right [expr {$i < $count - 1 ? ([lindex $cells [expr {$i + 1}] 0] - $x_max) / $site_width : "edge"}]
    if {($left ne "edge" && $left < 1) || ($right ne "edge" && $right < 1)} {
      incr unpadded
      if {[llength $padding_examples] < 5} {
        lappend padding_examples [format "%s (%s) at (%.3f %.3f), %s free sites left, %s right" [$inst getName] \
          $name [um $x_min] [um $y] $left $right]
      }
    }
  }
}
foreach example $padding_examples {
  puts "info unpadded: $example"
}
judge "unpadded cells with 5+ signal pins" [expr {$qualifying > 0 && $unpadded == 0}] "$unpadded of $qualifying" \
  "0, one free site each side"
if {$unpadded > 0} {
  lappend figures "$unpadded of $qualifying qualifying cells unpadded"
}

# VERDICT
if {$misses > 0} {
  puts "mse:yield_rules  [join $figures {, }] on [file tail $routed_db]"
  puts "YIELD RULES: $misses misses"
  exit 1
}
puts "YIELD RULES: all counts zero"
