read_db $::env(PROBE_ODB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set out $::env(PROBE_OUT)
file mkdir $out
set started [clock seconds]

# Window in um (x_min y_min x_max y_max), "auto" for the 40 um square holding the most whole trunk nets, or
# empty for the whole die. Stacks are drawn for the pins inside it, M6 and M7 runs for the nets wholly inside.
set window [expr {[info exists ::env(TRUNK_DRAW_WINDOW)] ? $::env(TRUNK_DRAW_WINDOW) : ""}]
set draw_runs [expr {[info exists ::env(TRUNK_DRAW_RUNS)] ? $::env(TRUNK_DRAW_RUNS) : 1}]

# TRUNK NETS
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
set pending {}
foreach port {core_clk fabric_clk} {
  lappend pending [[$block findBTerm $port] getNet]
}
set seen {}
while {[llength $pending] > 0} {
  set pending [lassign $pending net]
  if {[dict exists $seen $net]} {
    continue
  }
  dict set seen $net 1
  set drives_tree 0
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getIoType] ne "INPUT" || ![tree_cell $inst]} {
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
    dict set trunks [$net getName] $net
  }
}
utl::info FLW 1101 "[dict size $trunks] trunk nets."

# LAYER RULES
# Read from the technology. Corners are held apart by the end-to-end spacing, which is at least the corner
# spacing.
set metal_layers {M2 M3 M4 M5 M6 M7}
set cut_layers {V1 V2 V3 V4 V5 V6}
foreach name {M1 M2 M3 M4 M5 M6 M7} {
  set layer [$tech findLayer $name]
  set width [$layer getWidth]
  set spacing [$layer getSpacing]
  set end_to_end $spacing
  foreach eol [$layer getTechLayerSpacingEolRules] {
    set end_to_end [expr {max($end_to_end, [$eol getEndToEndSpace], [$eol getEolSpace])}]
  }
  set side 0
  set forward 0
  foreach keep_out [$layer getTechLayerEolKeepOutRules] {
    set side [expr {max($side, [$keep_out getSideExt])}]
    set forward [expr {max($forward, [$keep_out getForwardExt], [$keep_out getBackwardExt])}]
  }
  set min_length [expr {int(ceil([$layer getArea] * $dbu * $dbu / $width))}]
  set rule($name,horizontal) [expr {[$layer getDirection] eq "HORIZONTAL"}]
  set rule($name,width) $width
  set rule($name,spacing) $spacing
  set rule($name,end) [expr {max($end_to_end, $forward)}]
  set rule($name,side) $side
  set rule($name,forward) $forward
  set rule($name,min_length) $min_length
  set rule($name,reach) [expr {max($spacing, $end_to_end, $forward, $side) + 1}]
  set rule($name,via_end) 0
  utl::info FLW 1102 "$name: width $width, spacing $spacing, end $rule($name,end), keep-out side $side\
    forward $forward, minimum length $min_length (dbu)."
}
foreach name $cut_layers {
  set layer [$tech findLayer $name]
  set spacing [$layer getSpacing]
  foreach table [$layer getTechLayerCutSpacingTableDefRules] {
    set spacing [expr {max($spacing, [$table getDefault])}]
  }
  set rule($name,cut) $spacing
  set rule($name,reach) [expr {$spacing + 1}]
  utl::info FLW 1103 "$name: cut spacing $spacing (dbu)."
}

# DEFAULT VIAS
foreach {cut via_name} {V1 VIA12 V2 VIA23 V3 VIA34 V4 VIA45 V5 VIA56 V6 VIA67} {
  set via [$tech findVia $via_name]
  set via_of($cut) $via
  foreach box [$via getBoxes] {
    set layer_name [[$box getTechLayer] getName]
    set half($via_name,$layer_name) [list [expr {-[$box xMin]}] [expr {-[$box yMin]}] [$box xMax] [$box yMax]]
  }
}
# Extents of a via's box on a layer along that layer's direction, below and above its center.
proc via_reach {via_name name} {
  lassign $::half($via_name,$name) left bottom right top
  if {$::rule($name,horizontal)} {
    return [list $left $right]
  }
  return [list $bottom $top]
}
proc via_box {via_name layer_name x y} {
  lassign $::half($via_name,$layer_name) left bottom right top
  return [list [expr {$x - $left}] [expr {$y - $bottom}] [expr {$x + $right}] [expr {$y + $top}]]
}

foreach name {M6 M7} {
  set rule($name,via_end) [expr {[lindex [via_reach VIA67 $name] 1] + 1}]
  set rule($name,reach) [expr {$rule($name,reach) + $rule($name,via_end)}]
}

# TRACKS
# From the block's track grid. M2 has several patterns per row, so every layer keeps its sorted list.
foreach name {M2 M3 M4 M5 M6 M7} {
  set layer [$tech findLayer $name]
  set grid [$block findTrackGrid $layer]
  set tracks($name) [lsort -integer -unique [expr {$rule($name,horizontal) ? [$grid getGridY] : [$grid getGridX]}]]
}
proc nearby_tracks {name value count} {
  set list $::tracks($name)
  set index [lsearch -sorted -integer -bisect $list $value]
  set found {}
  for {set i [expr {$index - $count + 1}]} {$i <= $index + $count} {incr i} {
    if {$i >= 0 && $i < [llength $list]} {
      lappend found [lindex $list $i]
    }
  }
  return [lsort -command [list by_distance $value] $found]
}
proc by_distance {value a b} {
  return [expr {abs($a - $value) - abs($b - $value)}]
}
proc tracks_between {name low high} {
  set list $::tracks($name)
  set index [lsearch -sorted -integer -bisect $list [expr {$low - 1}]]
  set found {}
  for {set i [expr {$index + 1}]} {$i < [llength $list] && [lindex $list $i] <= $high} {incr i} {
    lappend found [lindex $list $i]
  }
  return $found
}

# SHAPE INDEX
# Every shape that a drawn trunk shape must keep its spacing to, in buckets of 1 um, with its owner: a net name,
# or * for an obstruction.
set bucket 1000
proc add_shape {layer_name x_min y_min x_max y_max owner} {
  upvar #0 index index bucket bucket
  set shape [list $x_min $y_min $x_max $y_max $owner]
  for {set bx [expr {$x_min / $bucket}]} {$bx <= $x_max / $bucket} {incr bx} {
    for {set by [expr {$y_min / $bucket}]} {$by <= $y_max / $bucket} {incr by} {
      lappend index($layer_name,$bx,$by) $shape
    }
  }
}
set indexed [concat $metal_layers $cut_layers]
proc add_via_shapes {via x y owner} {
  foreach box [$via getBoxes] {
    set name [[$box getTechLayer] getName]
    if {$name in $::indexed} {
      add_shape $name [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] [expr {$x + [$box xMax]}] \
        [expr {$y + [$box yMax]}] $owner
    }
  }
}

# Supply
set supply_shapes 0
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getBlockVia]
        }
        lassign [$box getViaXY] x y
        add_via_shapes $via $x $y $net_name
      } else {
        set name [[$box getTechLayer] getName]
        if {$name ni $indexed} {
          continue
        }
        add_shape $name [$box xMin] [$box yMin] [$box xMax] [$box yMax] $net_name
      }
      incr supply_shapes
    }
  }
}

# Obstructions and reserved tracks
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  set name [[$box getTechLayer] getName]
  if {$name in $indexed} {
    add_shape $name [$box xMin] [$box yMin] [$box xMax] [$box yMax] *
  }
}

# Pins and obstructions of masters above M1 (the SRAMs), and the ports. The shapes are placed by hand,
# because dbTransform's apply takes no odb::Rect in this build.
proc placed_box {inst box} {
  lassign [$inst getOrigin] x y
  set x_min [$box xMin]
  set y_min [$box yMin]
  set x_max [$box xMax]
  set y_max [$box yMax]
  switch [$inst getOrient] {
    R0 {
      return [list [expr {$x + $x_min}] [expr {$y + $y_min}] [expr {$x + $x_max}] [expr {$y + $y_max}]]
    }
    MX {
      return [list [expr {$x + $x_min}] [expr {$y - $y_max}] [expr {$x + $x_max}] [expr {$y - $y_min}]]
    }
    MY {
      return [list [expr {$x - $x_max}] [expr {$y + $y_min}] [expr {$x - $x_min}] [expr {$y + $y_max}]]
    }
    R180 {
      return [list [expr {$x - $x_max}] [expr {$y - $y_max}] [expr {$x - $x_min}] [expr {$y - $y_min}]]
    }
  }
  utl::error FLW 1100 "[$inst getName] has orientation [$inst getOrient], which the draw does not place."
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  set boxes {}
  foreach obstruction [$master getObstructions] {
    lappend boxes $obstruction *
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    set owner [expr {$net eq "NULL" ? "*" : [$net getName]}]
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach box [$mpin getGeometry] {
        lappend boxes $box $owner
      }
    }
  }
  foreach {box owner} $boxes {
    set layer [$box getTechLayer]
    if {$layer eq "NULL" || [$layer getName] ni $indexed} {
      continue
    }
    add_shape [$layer getName] {*}[placed_box $inst $box] $owner
  }
}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  set owner [expr {$net eq "NULL" ? "*" : [$net getName]}]
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set name [[$box getTechLayer] getName]
      if {$name in $indexed} {
        add_shape $name [$box xMin] [$box yMin] [$box xMax] [$box yMax] $owner
      }
    }
  }
}
utl::info FLW 1104 "Indexed $supply_shapes supply shapes, [llength [$block getObstructions]] obstructions, SRAMs and\
  ports ([expr {[clock seconds] - $started}] s)."

# SPACING CHECK
# A metal shape conflicts with a shape of another net closer than the side spacing along a common run, closer
# than the end spacing (end of line, end to end, keep-out) on its own track or both ways at a corner, or with
# a line end on the next track within the keep-out of its own. The keep-out's side extension is stored rounded
# down to the gap between tracks (32.25 nm to 32 nm on M6), so the next track counts as inside it. Shapes of
# the same net count only where they do not touch.
# A cut conflicts with every other cut of its layer closer than the cut spacing, one of its own net in the same
# place included, which the router's checker reports as a cut short; with same off, only the cut itself passes.
# In middle mode the shape is one step of a longer wire, whose ends are no line ends, but which may stop at
# the next crossing with a V6, so a shape on its own track must keep the end spacing beyond that via's box.
proc conflicts {name x_min y_min x_max y_max owner {mode full} {first 1} {same 1}} {
  upvar #0 index index bucket bucket rule rule
  set reach $rule($name,reach)
  set found {}
  set cut [info exists rule($name,cut)]
  if {!$cut} {
    set horizontal $rule($name,horizontal)
    set spacing $rule($name,spacing)
    set end $rule($name,end)
    set side $rule($name,side)
    set forward $rule($name,forward)
  }
  for {set bx [expr {($x_min - $reach) / $bucket}]} {$bx <= ($x_max + $reach) / $bucket} {incr bx} {
    for {set by [expr {($y_min - $reach) / $bucket}]} {$by <= ($y_max + $reach) / $bucket} {incr by} {
      if {![info exists index($name,$bx,$by)]} {
        continue
      }
      foreach shape $index($name,$bx,$by) {
        lassign $shape o_x_min o_y_min o_x_max o_y_max o_owner
        set gap_x [expr {max($o_x_min - $x_max, $x_min - $o_x_max)}]
        set gap_y [expr {max($o_y_min - $y_max, $y_min - $o_y_max)}]
        if {$cut} {
          if {!$same && $o_owner eq $owner && $o_x_min == $x_min && $o_y_min == $y_min && $o_x_max == $x_max &&
              $o_y_max == $y_max} {
            continue
          }
          set hit [expr {$gap_x < $rule($name,cut) && $gap_y < $rule($name,cut) &&
                         max($gap_x, 0) ** 2 + max($gap_y, 0) ** 2 < $rule($name,cut) ** 2}]
        } else {
          if {$o_owner eq $owner && (!$same || ($gap_x <= 0 && $gap_y <= 0))} {
            continue
          }
          if {$horizontal} {
            set along $gap_x
            set across $gap_y
          } else {
            set along $gap_y
            set across $gap_x
          }
          if {$along < 0 && $across < 0} {
            set hit 1
          } elseif {$along < 0} {
            set hit [expr {$across < $spacing}]
          } elseif {$across < 0} {
            set hit [expr {$along < ($mode eq "full" ? $end : $end + $rule($name,via_end))}]
          } else {
            set hit [expr {$along < $end && $across < $end}]
          }
          if {!$hit && $mode eq "full" && $across >= 0 && $across <= $side} {
            if {$horizontal} {
              set ends [list $x_min $x_max]
              set o_ends [list $o_x_min $o_x_max]
            } else {
              set ends [list $y_min $y_max]
              set o_ends [list $o_y_min $o_y_max]
            }
            foreach a $ends {
              foreach b $o_ends {
                if {abs($a - $b) < $forward} {
                  set hit 1
                }
              }
            }
          }
        }
        if {$hit} {
          if {$first} {
            return [list $o_owner]
          }
          if {$o_owner ni $found} {
            lappend found $o_owner
          }
        }
      }
    }
  }
  return $found
}

# WINDOW
proc iterm_boxes {iterm} {
  set inst [$iterm getInst]
  set boxes {}
  foreach mpin [[$iterm getMTerm] getMPins] {
    foreach box [$mpin getGeometry] {
      lappend boxes [concat [[$box getTechLayer] getName] [placed_box $inst $box]]
    }
  }
  return $boxes
}
set pins {}
foreach net [dict values $trunks] {
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    lappend pins [list $net iterm $iterm [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend pins [list $net bterm $bterm [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
if {$window eq "auto"} {
  set best -1
  set die [$block getDieArea]
  for {set x [$die xMin]} {$x + 40 * $dbu <= [$die xMax]} {incr x [expr {5 * $dbu}]} {
    for {set y [$die yMin]} {$y + 40 * $dbu <= [$die yMax]} {incr y [expr {5 * $dbu}]} {
      set whole 0
      foreach net [dict values $trunks] {
        set bbox [$net getTermBBox]
        if {[$bbox xMin] >= $x && [$bbox yMin] >= $y && [$bbox xMax] <= $x + 40 * $dbu && [$bbox yMax] <= $y + 40 * $dbu} {
          incr whole
        }
      }
      if {$whole > $best} {
        set best $whole
        set window [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] [expr {double($x) / $dbu + 40}] \
          [expr {double($y) / $dbu + 40}]]
      }
    }
  }
}
if {$window eq ""} {
  set die [$block getDieArea]
  set area [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
} else {
  set area [lmap value $window {expr {round($value * $dbu)}}]
}
lassign $area area_x_min area_y_min area_x_max area_y_max
proc inside_area {x_min y_min x_max y_max} {
  upvar #0 area_x_min ax0 area_y_min ay0 area_x_max ax1 area_y_max ay1
  return [expr {$x_min >= $ax0 && $y_min >= $ay0 && $x_max <= $ax1 && $y_max <= $ay1}]
}
set window_pins {}
foreach pin $pins {
  if {[inside_area {*}[lrange $pin 3 6]]} {
    lappend window_pins $pin
  }
}
set window_nets {}
foreach net [dict values $trunks] {
  set bbox [$net getTermBBox]
  if {[inside_area [$bbox xMin] [$bbox yMin] [$bbox xMax] [$bbox yMax]]} {
    lappend window_nets $net
  }
}
utl::info FLW 1105 "Area [lmap value $area {expr {double($value) / $dbu}}] um: [llength $window_pins] of [llength $pins]\
  trunk pins, [llength $window_nets] whole trunk nets."

# PIN ACCESS
source [file join [file dirname [info script]] .. scripts pin_access.tcl]
lassign [pin_access_reach $tech] access_x access_y

# VIA STACKS
# From the pin up to M6, each via on a track of both its layers: V1 on the pin at an M2 track, V2 at an M3
# track, V3 at an M4 track, V4 at an M5 track and V5 at an M6 track. Each landing runs from the via below to
# the via above and grows at its far end to the layer's minimum length. The first candidate, nearest tracks
# first, whose shapes all lie in the pin-access box and keep their spacing is drawn.
proc landing {name from to from_reach to_reach at} {
  upvar #0 rule rule
  set half [expr {$rule($name,width) / 2}]
  lassign $from_reach from_low from_high
  lassign $to_reach to_low to_high
  set low [expr {min($from - $from_low, $to - $to_low)}]
  set high [expr {max($from + $from_high, $to + $to_high)}]
  set extension ""
  set short [expr {$rule($name,min_length) - ($high - $low)}]
  if {$short > 0} {
    if {$to >= $from} {
      set high [expr {$high + $short}]
      set extension [expr {$high - $to}]
    } else {
      set low [expr {$low - $short}]
      set extension [expr {$to - $low}]
    }
  }
  if {$rule($name,horizontal)} {
    return [list $low [expr {$at - $half}] $high [expr {$at + $half}] $extension]
  }
  return [list [expr {$at - $half}] $low [expr {$at + $half}] $high $extension]
}


set stack_fail {}
proc stack_fail {reason} {
  dict incr ::stack_fail $reason
}

proc in_access {box access} {
  lassign $box x_min y_min x_max y_max
  lassign $access a_x_min a_y_min a_x_max a_y_max
  return [expr {$x_min >= $a_x_min && $y_min >= $a_y_min && $x_max <= $a_x_max && $y_max <= $a_y_max}]
}

proc clear {name box owner {mode full}} {
  return [expr {[llength [conflicts $name {*}[lrange $box 0 3] $owner $mode]] == 0}]
}

# The upper part of a stack, from an M4 point (x on an M5 track is chosen here) to M6. Returns the steps
# {x5 ext4 y6 ext5} and the shapes, or an empty list.
proc upper_stack {owner x3 y4 access m4_reach} {
  upvar #0 rule rule
  foreach x5 [nearby_tracks M5 $x3 3] {
    set m4 [landing M4 $x3 $x5 $m4_reach [via_reach VIA45 M4] $y4]
    if {![in_access $m4 $access]} {
      stack_fail "M4 landing outside pin access"
      continue
    }
    if {![clear M4 $m4 $owner]} {
      stack_fail "M4 landing spacing"
      continue
    }
    set v4 [via_box VIA45 V4 $x5 $y4]
    if {![clear V4 $v4 $owner]} {
      stack_fail "V4 cut spacing"
      continue
    }
    foreach y6 [nearby_tracks M6 $y4 3] {
      set m5 [landing M5 $y4 $y6 [via_reach VIA45 M5] [via_reach VIA56 M5] $x5]
      if {![in_access $m5 $access]} {
        stack_fail "M5 landing outside pin access"
        continue
      }
      if {![clear M5 $m5 $owner]} {
        stack_fail "M5 landing spacing"
        continue
      }
      set v5 [via_box VIA56 V5 $x5 $y6]
      if {![clear V5 $v5 $owner]} {
        stack_fail "V5 cut spacing"
        continue
      }
      set m6 [via_box VIA56 M6 $x5 $y6]
      if {![clear M6 $m6 $owner]} {
        stack_fail "M6 landing spacing"
        continue
      }
      # The run must be able to leave the landing along its M6 track to the next M7 track on one side.
      set sides {}
      foreach x7 [nearby_tracks M7 $x5 1] {
        lassign [via_box VIA67 M6 $x7 $y6] stub_x_min stub_y_min stub_x_max stub_y_max
        set stub [list [expr {min($stub_x_min, [lindex $m6 0])}] $stub_y_min [expr {max($stub_x_max, [lindex $m6 2])}] \
          $stub_y_max]
        if {[clear M6 $stub $owner middle]} {
          lappend sides $x7
        }
      }
      if {[llength $sides] == 0} {
        stack_fail "M6 track closed on both sides"
        continue
      }
      return [list [list $x5 [lindex $m4 4] $y6 [lindex $m5 4] $sides] \
        [list M4 [lrange $m4 0 3] V4 $v4 M5 [lrange $m5 0 3] V5 $v5 M6 $m6]]
    }
  }
  return {}
}

proc cell_stack {owner iterm access} {
  upvar #0 rule rule
  set candidates {}
  lassign $::half(VIA12,M1) left bottom right top
  foreach box [iterm_boxes $iterm] {
    lassign $box name x_min y_min x_max y_max
    if {$name ne "M1" || $x_max - $x_min < $left + $right || $y_max - $y_min < $bottom + $top} {
      continue
    }
    set center [expr {($x_min + $x_max) / 2}]
    if {$x_max - $x_min == $left + $right} {
      set xs [list [expr {$x_min + $left}]]
    } else {
      set xs [lrange [lsort -command [list by_distance $center] \
        [tracks_between M3 [expr {$x_min + $left}] [expr {$x_max - $right}]]] 0 3]
    }
    foreach x1 $xs {
      foreach y2 [tracks_between M2 [expr {$y_min + $bottom}] [expr {$y_max - $top}]] {
        lappend candidates [list $x1 $y2]
      }
    }
  }
  if {[llength $candidates] == 0} {
    stack_fail "no V1 position on the pin"
    return {}
  }
  foreach candidate $candidates {
    lassign $candidate x1 y2
    set v1 [via_box VIA12 V1 $x1 $y2]
    if {![clear V1 $v1 $owner]} {
      stack_fail "V1 cut spacing"
      continue
    }
    foreach x3 [nearby_tracks M3 $x1 2] {
      if {$x3 == $x1} {
        continue
      }
      set m2 [landing M2 $x1 $x3 [via_reach VIA12 M2] [via_reach VIA23 M2] $y2]
      if {![in_access $m2 $access] || ![clear M2 $m2 $owner]} {
        stack_fail "M2 landing spacing or access"
        continue
      }
      set v2 [via_box VIA23 V2 $x3 $y2]
      if {![clear V2 $v2 $owner]} {
        stack_fail "V2 cut spacing"
        continue
      }
      foreach y4 [nearby_tracks M4 $y2 2] {
        set m3 [landing M3 $y2 $y4 [via_reach VIA23 M3] [via_reach VIA34 M3] $x3]
        if {![in_access $m3 $access] || ![clear M3 $m3 $owner]} {
          stack_fail "M3 landing spacing or access"
          continue
        }
        set v3 [via_box VIA34 V3 $x3 $y4]
        if {![clear V3 $v3 $owner]} {
          stack_fail "V3 cut spacing"
          continue
        }
        set upper [upper_stack $owner $x3 $y4 $access [via_reach VIA34 M4]]
        if {[llength $upper] == 0} {
          continue
        }
        lassign $upper steps shapes
        return [list [concat [list M1 $x1 $y2 [lindex $m2 4] $x3 [lindex $m3 4] $y4] $steps] \
          [concat [list V1 $v1 M2 [lrange $m2 0 3] V2 $v2 M3 [lrange $m3 0 3] V3 $v3] $shapes]]
      }
    }
  }
  return {}
}

# A port on M4 starts the stack at its own V4.
proc port_stack {owner bterm access} {
  set box [$bterm getBBox]
  set y4 [expr {([$box yMin] + [$box yMax]) / 2}]
  set x_center [expr {([$box xMin] + [$box xMax]) / 2}]
  lassign [via_reach VIA45 M4] low high
  foreach x5 [nearby_tracks M5 $x_center 3] {
    if {$x5 - $low < [$box xMin] || $x5 + $high > [$box xMax]} {
      continue
    }
    set upper [upper_stack $owner $x5 $y4 $access [list $low $high]]
    if {[llength $upper] > 0} {
      lassign $upper steps shapes
      return [list [concat [list M4 $x5 $y4] $steps] $shapes]
    }
  }
  stack_fail "no V4 position on the port"
  return {}
}

proc add_stack_shapes {shapes owner} {
  foreach {name box} $shapes {
    add_shape $name {*}$box $owner
  }
}

set stacks {}
set stacked 0
set stack_pins 0
foreach pin [lsort -integer -index 3 $window_pins] {
  lassign $pin net kind term x_min y_min x_max y_max
  set access [list [expr {$x_min - $access_x}] [expr {$y_min - $access_y}] [expr {$x_max + $access_x}] \
    [expr {$y_max + $access_y}]]
  set owner [$net getName]
  incr stack_pins
  if {$kind eq "iterm"} {
    set stack [cell_stack $owner $term $access]
  } else {
    set stack [port_stack $owner $term $access]
  }
  if {[llength $stack] == 0} {
    dict lappend stacks $owner [list $term {}]
    continue
  }
  lassign $stack steps shapes
  add_stack_shapes $shapes $owner
  dict lappend stacks $owner [list $term $steps $shapes]
  incr stacked
}
dict for {reason count} $stack_fail {
  utl::info FLW 1106 "Candidates turned down: $reason $count."
}
utl::info FLW 1107 "Via stacks: $stacked of $stack_pins trunk pins ([expr {[clock seconds] - $started}] s)."

# M6 AND M7 RUNS
# Each net is routed on the grid where the M6 and M7 tracks cross, inside the gcells of its global route
# (grown by one gcell), from its first stack outwards to the nearest stack not yet joined. A stack joins at
# the M7 track on either side of its landing. Steps along a track cost one, a V6 four.
set m6_tracks $tracks(M6)
set m7_tracks $tracks(M7)
set x_origin [lindex $m7_tracks 0]
set x_pitch [expr {[lindex $m7_tracks 1] - $x_origin}]
set y_origin [lindex $m6_tracks 0]
set y_pitch [expr {[lindex $m6_tracks 1] - $y_origin}]
set x_count [llength $m7_tracks]
set y_count [llength $m6_tracks]
set gcell_grid [$block getGCellGrid]
set gcell_x [$gcell_grid getGridX]
set gcell_step [expr {[lindex $gcell_x 1] - [lindex $gcell_x 0]}]
set via_cost 4

proc node_x {i} {
  return [expr {$::x_origin + $i * $::x_pitch}]
}
proc node_y {j} {
  return [expr {$::y_origin + $j * $::y_pitch}]
}

# Owners whose shapes close an M6 step (i to i+1), an M7 step (j to j+1) or a V6 at a crossing; cached, and
# dropped around every new shape.
proc step_owners {kind i j} {
  upvar #0 step_cache cache
  if {[info exists cache($kind,$i,$j)]} {
    return $cache($kind,$i,$j)
  }
  set x [node_x $i]
  set y [node_y $j]
  switch $kind {
    6 {
      lassign [via_box VIA67 M6 $x $y] x_min y_min
      lassign [via_box VIA67 M6 [node_x [expr {$i + 1}]] $y] - - x_max y_max
      set owners [conflicts M6 [expr {$x + 1}] $y_min [expr {[node_x [expr {$i + 1}]] - 1}] $y_max "" middle 0]
    }
    7 {
      lassign [via_box VIA67 M7 $x $y] x_min y_min
      lassign [via_box VIA67 M7 $x [node_y [expr {$j + 1}]]] - - x_max y_max
      set owners [conflicts M7 $x_min [expr {$y + 1}] $x_max [expr {[node_y [expr {$j + 1}]] - 1}] "" middle 0]
    }
    via {
      set owners [concat [conflicts M6 {*}[via_box VIA67 M6 $x $y] "" middle 0] \
        [conflicts M7 {*}[via_box VIA67 M7 $x $y] "" middle 0]]
    }
  }
  set cache($kind,$i,$j) [lsort -unique $owners]
  return $cache($kind,$i,$j)
}
proc step_free {kind i j owner} {
  if {[info exists ::claimed($kind,$i,$j)] && $::claimed($kind,$i,$j) ne $owner} {
    return 0
  }
  foreach other [step_owners $kind $i $j] {
    if {$other ne $owner} {
      return 0
    }
  }
  if {$kind eq "via"} {
    return [expr {[llength [conflicts V6 {*}[via_box VIA67 V6 [node_x $i] [node_y $j]] $owner]] == 0}]
  }
  return 1
}
proc forget_steps {x_min y_min x_max y_max} {
  upvar #0 step_cache cache
  set i_min [expr {($x_min - $::x_origin) / $::x_pitch - 3}]
  set i_max [expr {($x_max - $::x_origin) / $::x_pitch + 3}]
  set j_min [expr {($y_min - $::y_origin) / $::y_pitch - 3}]
  set j_max [expr {($y_max - $::y_origin) / $::y_pitch + 3}]
  for {set i $i_min} {$i <= $i_max} {incr i} {
    for {set j $j_min} {$j <= $j_max} {incr j} {
      foreach kind {6 7 via} {
        unset -nocomplain cache($kind,$i,$j)
      }
    }
  }
}

proc gcell_of {x y} {
  return "[expr {$x / $::gcell_step}],[expr {$y / $::gcell_step}]"
}

# Guide gcells, grown by margin
proc net_gcells {net margin} {
  set gcells {}
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    for {set gx [expr {[$box xMin] / $::gcell_step - $margin}]} {$gx <= ([$box xMax] - 1) / $::gcell_step + $margin} {incr gx} {
      for {set gy [expr {[$box yMin] / $::gcell_step - $margin}]} {$gy <= ([$box yMax] - 1) / $::gcell_step + $margin} {incr gy} {
        dict set gcells "$gx,$gy" 1
      }
    }
  }
  return $gcells
}

# The stub from a stack's landing to the crossing where its net joins it ends in a line end beside the
# landing, so it is checked as a whole wire when the search reaches that crossing.
proc stub_clear {owner node terminal} {
  lassign $terminal x5 y6
  lassign [split $node ,] - i
  set x7 [node_x $i]
  lassign [via_box VIA56 M6 $x5 $y6] x_min y_min x_max y_max
  set box [list [expr {min($x_min, $x7 - [lindex $::half(VIA67,M6) 0])}] $y_min \
    [expr {max($x_max, $x7 + [lindex $::half(VIA67,M6) 2])}] $y_max]
  return [expr {[llength [conflicts M6 {*}$box $owner full 1 0]] == 0}]
}

# Two V6 cuts one step apart break the cut spacing, so a path may not change layer again one step after a V6.
proc via_beside {node previous_name} {
  upvar 1 $previous_name previous
  if {![info exists previous($node)]} {
    return 0
  }
  set before $previous($node)
  if {[lindex [split $before ,] 0] ne [lindex [split $node ,] 0] || ![info exists previous($before)]} {
    return 0
  }
  return [expr {[lindex [split $previous($before) ,] 0] ne [lindex [split $before ,] 0]}]
}

# Multi-source A* search from the tree to the nearest target, guided by the distance to the targets' bounding
# box; returns the path as nodes {layer i j}, target first.
proc search {owner tree targets gcells} {
  upvar #0 x_count x_count y_count y_count via_cost via_cost
  array set cost {}
  array set previous {}
  array set queue {}
  set i_low $x_count
  set i_high -1
  set j_low $y_count
  set j_high -1
  foreach node [dict keys $targets] {
    lassign [split $node ,] - i j
    set i_low [expr {min($i_low, $i)}]
    set i_high [expr {max($i_high, $i)}]
    set j_low [expr {min($j_low, $j)}]
    set j_high [expr {max($j_high, $j)}]
  }
  set top 0
  foreach node [dict keys $tree] {
    lassign [split $node ,] - i j
    set estimate [expr {max(0, $i_low - $i, $i - $i_high) + max(0, $j_low - $j, $j - $j_high)}]
    set cost($node) 0
    lappend queue($estimate) $node
    set top [expr {max($top, $estimate)}]
  }
  set level 0
  while {$level <= $top} {
    if {![info exists queue($level)]} {
      incr level
      continue
    }
    set nodes $queue($level)
    unset queue($level)
    foreach node $nodes {
      lassign [split $node ,] - i j
      if {$cost($node) + max(0, $i_low - $i, $i - $i_high) + max(0, $j_low - $j, $j - $j_high) != $level} {
        continue
      }
      if {[dict exists $targets $node] && [stub_clear $owner $node [dict get $targets $node]]} {
        set path [list $node]
        while {[info exists previous($node)]} {
          set node $previous($node)
          lappend path $node
        }
        return $path
      }
      lassign [split $node ,] layer i j
      set next {}
      if {$layer == 6} {
        if {$i > 0 && [step_free 6 [expr {$i - 1}] $j $owner]} {
          lappend next "6,[expr {$i - 1}],$j" 1
        }
        if {$i < $x_count - 1 && [step_free 6 $i $j $owner]} {
          lappend next "6,[expr {$i + 1}],$j" 1
        }
        if {[step_free via $i $j $owner] && ![via_beside $node previous]} {
          lappend next "7,$i,$j" $via_cost
        }
      } else {
        if {$j > 0 && [step_free 7 $i [expr {$j - 1}] $owner]} {
          lappend next "7,$i,[expr {$j - 1}]" 1
        }
        if {$j < $y_count - 1 && [step_free 7 $i $j $owner]} {
          lappend next "7,$i,[expr {$j + 1}]" 1
        }
        if {[step_free via $i $j $owner] && ![via_beside $node previous]} {
          lappend next "6,$i,$j" $via_cost
        }
      }
      foreach {neighbour step} $next {
        lassign [split $neighbour ,] - ni nj
        if {![dict exists $gcells [gcell_of [node_x $ni] [node_y $nj]]]} {
          continue
        }
        set new_cost [expr {$cost($node) + $step}]
        if {![info exists cost($neighbour)] || $new_cost < $cost($neighbour)} {
          set cost($neighbour) $new_cost
          set previous($neighbour) $node
          set priority [expr {$new_cost + max(0, $i_low - $ni, $ni - $i_high) + max(0, $j_low - $nj, $nj - $j_high)}]
          lappend queue($priority) $neighbour
          set top [expr {max($top, $priority)}]
        }
      }
    }
    if {![info exists queue($level)]} {
      incr level
    }
  }
  return {}
}

# Wire pieces of a path: {M6|M7 x_a y_a x_b y_b} and {V6 x y}.
proc path_pieces {path} {
  set pieces {}
  set start [lindex $path 0]
  lassign [split $start ,] layer i j
  for {set k 1} {$k <= [llength $path]} {incr k} {
    set node [lindex $path $k]
    set previous_node [lindex $path [expr {$k - 1}]]
    lassign [split $previous_node ,] p_layer p_i p_j
    if {$node ne ""} {
      lassign [split $node ,] n_layer n_i n_j
    }
    if {$node eq "" || $n_layer != $layer} {
      if {$p_i != $i || $p_j != $j} {
        lappend pieces [list M$layer [node_x $i] [node_y $j] [node_x $p_i] [node_y $p_j]]
      }
      if {$node ne ""} {
        lappend pieces [list V6 [node_x $n_i] [node_y $n_j]]
        set layer $n_layer
        set i $n_i
        set j $n_j
      }
    }
  }
  return $pieces
}

proc piece_shapes {piece} {
  lassign $piece name x_a y_a x_b y_b
  if {$name eq "V6"} {
    return [list V6 [via_box VIA67 V6 $x_a $y_a] M6 [via_box VIA67 M6 $x_a $y_a] M7 [via_box VIA67 M7 $x_a $y_a]]
  }
  set half [expr {$::rule($name,width) / 2}]
  return [list $name [list [expr {min($x_a, $x_b) - $half}] [expr {min($y_a, $y_b) - $half}] \
    [expr {max($x_a, $x_b) + $half}] [expr {max($y_a, $y_b) + $half}]]]
}

proc add_pieces {pieces owner} {
  foreach piece $pieces {
    foreach {name box} [piece_shapes $piece] {
      add_shape $name {*}$box $owner
      forget_steps {*}$box
    }
  }
}

# Every stack's way out is kept for its own net: the M6 steps on either side of the crossing where it joins,
# the V6 there and the M7 steps above it. Without this, nets routed earlier closed the crossings of stacks in
# the dense clock-gate rows and left their nets open.
proc claim {owner i j} {
  foreach key [list "6,[expr {$i - 1}],$j" "6,$i,$j" "via,$i,$j" "7,$i,[expr {$j - 1}]" "7,$i,$j"] {
    if {![info exists ::claimed($key)]} {
      set ::claimed($key) $owner
    }
  }
}
dict for {owner entries} $stacks {
  foreach entry $entries {
    lassign $entry term steps
    if {[llength $steps] > 0} {
      lassign [lrange $steps end-4 end] x5 - y6 - sides
      foreach x7 $sides {
        claim $owner [expr {($x7 - $x_origin) / $x_pitch}] [expr {($y6 - $y_origin) / $y_pitch}]
      }
    }
  }
}

set routes {}
set route_status {}
if {$draw_runs} {
  set route_nets [lsort -command {apply {{a b} {
    set box_a [$a getTermBBox]
    set box_b [$b getTermBBox]
    expr {[$box_a dx] + [$box_a dy] - [$box_b dx] - [$box_b dy]}
  }}} $window_nets]
  foreach net $route_nets {
    set owner [$net getName]
    set terminals {}
    foreach entry [expr {[dict exists $stacks $owner] ? [dict get $stacks $owner] : {}}] {
      lassign $entry term steps
      if {[llength $steps] == 0} {
        continue
      }
      lassign [lrange $steps end-4 end] x5 - y6 - sides
      set j [expr {($y6 - $y_origin) / $y_pitch}]
      set entries {}
      foreach x7 $sides {
        lappend entries "6,[expr {($x7 - $x_origin) / $x_pitch}],$j"
      }
      lappend terminals [list $x5 $y6 $entries]
    }
    set pieces {}
    set joined 0
    if {[llength $terminals] > 0} {
      lassign [lindex $terminals 0] x5 y6 entries
      set tree {}
      set clear_entries [lmap node $entries {expr {[stub_clear $owner $node [lindex $terminals 0]] ? $node : [continue]}}]
      if {[llength $clear_entries] > 0} {
        set entries $clear_entries
      }
      foreach node $entries {
        dict set tree $node 1
        lassign [split $node ,] - i
        lappend pieces [list M6 $x5 $y6 [node_x $i] $y6]
      }
      add_pieces $pieces $owner
      set joined 1
      set remaining [lrange $terminals 1 end]
      set margin 1
      while {[llength $remaining] > 0} {
        set targets {}
        foreach terminal $remaining {
          foreach node [lindex $terminal 2] {
            dict set targets $node $terminal
          }
        }
        set path [search $owner $tree $targets [net_gcells $net $margin]]
        if {[llength $path] == 0} {
          if {$margin < 4} {
            set margin 4
            continue
          }
          break
        }
        set terminal [dict get $targets [lindex $path 0]]
        lassign $terminal x5 y6
        lassign [split [lindex $path 0] ,] - i
        set path_pieces [concat [list [list M6 $x5 $y6 [node_x $i] $y6]] [path_pieces $path]]
        add_pieces $path_pieces $owner
        set pieces [concat $pieces $path_pieces]
        foreach node $path {
          dict set tree $node 1
        }
        set remaining [lsearch -all -inline -not -exact $remaining $terminal]
        incr joined
      }
    }
    dict set routes $owner $pieces
    dict set route_status $owner [list $joined [llength [dict get $stacks $owner]]]
    if {[dict size $route_status] % 100 == 0} {
      utl::info FLW 1117 "Routed [dict size $route_status] of [llength $route_nets] nets ([expr {[clock seconds] - $started}] s)."
    }
  }
  set whole 0
  dict for {owner status} $route_status {
    lassign $status joined pin_count
    if {$joined == $pin_count} {
      incr whole
    }
  }
  utl::info FLW 1108 "M6 and M7 runs: $whole of [dict size $route_status] nets with every pin stacked and joined\
    ([expr {[clock seconds] - $started}] s)."
}

# MINIMUM LENGTH ON M6 AND M7
# A piece of a net on one track, made of landings, stubs, runs and V6 boxes, shorter than the layer's minimum
# length grows along its track, forward first, where its spacing allows.
proc track_pieces {owner name} {
  set shapes {}
  foreach entry [dict get $::stacks $owner] {
    lassign $entry term steps shapes_of_stack
    foreach {shape_layer box} $shapes_of_stack {
      if {$shape_layer eq $name} {
        lappend shapes $box
      }
    }
  }
  if {[dict exists $::routes $owner]} {
    foreach piece [dict get $::routes $owner] {
      foreach {shape_layer box} [piece_shapes $piece] {
        if {$shape_layer eq $name} {
          lappend shapes $box
        }
      }
    }
  }
  set horizontal $::rule($name,horizontal)
  set merged {}
  foreach box [lsort -integer -index [expr {$horizontal ? 0 : 1}] $shapes] {
    lassign $box x_min y_min x_max y_max
    set track [expr {$horizontal ? ($y_min + $y_max) / 2 : ($x_min + $x_max) / 2}]
    set low [expr {$horizontal ? $x_min : $y_min}]
    set high [expr {$horizontal ? $x_max : $y_max}]
    if {[dict exists $merged $track]} {
      set intervals [dict get $merged $track]
      lassign [lindex $intervals end] last_low last_high
      if {$low <= $last_high} {
        lset intervals end [list $last_low [expr {max($last_high, $high)}]]
      } else {
        lappend intervals [list $low $high]
      }
      dict set merged $track $intervals
    } else {
      dict set merged $track [list [list $low $high]]
    }
  }
  return $merged
}

set short_pieces 0
set short_left 0
if {$draw_runs} {
  dict for {owner pieces} $routes {
    foreach name {M6 M7} {
      set half_width [expr {$rule($name,width) / 2}]
      dict for {track intervals} [track_pieces $owner $name] {
        foreach interval $intervals {
          lassign $interval low high
          set short [expr {$rule($name,min_length) - ($high - $low)}]
          if {$short <= 0} {
            continue
          }
          incr short_pieces
          set grown 0
          foreach {new_low new_high} [list $low [expr {$high + $short}] [expr {$low - $short}] $high] {
            if {$name eq "M6"} {
              set box [list $new_low [expr {$track - $half_width}] $new_high [expr {$track + $half_width}]]
              set piece [list M6 [expr {$new_low + $half_width}] $track [expr {$new_high - $half_width}] $track]
            } else {
              set box [list [expr {$track - $half_width}] $new_low [expr {$track + $half_width}] $new_high]
              set piece [list M7 $track [expr {$new_low + $half_width}] $track [expr {$new_high - $half_width}]]
            }
            if {[clear $name $box $owner]} {
              add_pieces [list $piece] $owner
              dict lappend routes $owner $piece
              set grown 1
              break
            }
          }
          if {!$grown} {
            incr short_left
          }
        }
      }
    }
  }
  utl::info FLW 1109 "Minimum length: $short_pieces short pieces on M6 and M7, $short_left of them could not grow."
}

# SPACING OF THE RUNS
# Every run shape is checked again as a whole wire, line ends included, against the shapes of other owners.
set spacing_misses 0
set spacing_examples {}
dict for {owner pieces} $routes {
  foreach piece $pieces {
    foreach {name box} [piece_shapes $piece] {
      set others [conflicts $name {*}$box $owner full 0 0]
      if {[llength $others] > 0} {
        incr spacing_misses
        if {[llength $spacing_examples] < 10} {
          lappend spacing_examples "$owner $name [lmap value $box {expr {double($value) / $dbu}}] against $others"
        }
      }
    }
  }
}
foreach example $spacing_examples {
  utl::info FLW 1110 "Run shape closer than its spacing: $example."
}
utl::info FLW 1111 "$spacing_misses run shapes closer than their spacing by the draw's own check."

# WIRES
# Drawn as ROUTED, so that the router's checker reports their violations against the supply and each other.
set m1 [$tech findLayer M1]
set m4 [$tech findLayer M4]
set m6 [$tech findLayer M6]
set m7 [$tech findLayer M7]
proc add_point {encoder x y extension} {
  if {$extension eq ""} {
    $encoder addPoint $x $y
  } else {
    $encoder addPoint $x $y $extension
  }
}
set encoder [odb::dbWireEncoder]
set drawn_nets 0
dict for {owner entries} $stacks {
  set net [$block findNet $owner]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  set wire [odb::dbWire_create $net]
  $encoder begin $wire
  foreach entry $entries {
    lassign $entry term steps
    if {[llength $steps] == 0} {
      continue
    }
    if {[lindex $steps 0] eq "M1"} {
      lassign $steps - x1 y2 extension2 x3 extension3 y4 x5 extension4 y6 extension5
      $encoder newPath $m1 ROUTED
      $encoder addPoint $x1 $y2
      $encoder addTechVia $via_of(V1)
      add_point $encoder $x3 $y2 $extension2
      $encoder addTechVia $via_of(V2)
      add_point $encoder $x3 $y4 $extension3
      $encoder addTechVia $via_of(V3)
    } else {
      lassign $steps - x3 y4 x5 extension4 y6 extension5
      $encoder newPath $m4 ROUTED
      $encoder addPoint $x3 $y4
    }
    if {$x5 != $x3} {
      add_point $encoder $x5 $y4 $extension4
    }
    $encoder addTechVia $via_of(V4)
    add_point $encoder $x5 $y6 $extension5
    $encoder addTechVia $via_of(V5)
  }
  if {[dict exists $routes $owner]} {
    foreach piece [dict get $routes $owner] {
      lassign $piece name x_a y_a x_b y_b
      if {$name eq "V6"} {
        $encoder newPath $m6 ROUTED
        $encoder addPoint $x_a $y_a
        $encoder addTechVia $via_of(V6)
      } else {
        $encoder newPath [expr {$name eq "M6" ? $m6 : $m7}] ROUTED
        $encoder addPoint $x_a $y_a
        $encoder addPoint $x_b $y_b
      }
    }
  }
  $encoder end
  incr drawn_nets
}
set drawn_db $out/trunk_draw.odb
write_db $drawn_db
utl::info FLW 1112 "Wrote $drawn_nets trunk nets' wiring to $drawn_db ([expr {[clock seconds] - $started}] s)."

# CONNECTIVITY
# Read back from the database: shapes of one net that overlap or touch on a layer, and the boxes of one via,
# are joined; every pin of the net must end in one group.
proc find_root {parent_name item} {
  upvar #0 $parent_name parent
  while {$parent($item) != $item} {
    set parent($item) $parent($parent($item))
    set item $parent($item)
  }
  return $item
}
proc net_joined {net} {
  global connect_parent
  array unset connect_parent
  set items {}
  set count 0
  set iterator [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  $iterator begin [$net getWire]
  while {[$iterator getNextPath $path]} {
    while {[$iterator getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        set x [expr {[$shape xMin] - [[$via getBBox] xMin]}]
        set y [expr {[$shape yMin] - [[$via getBBox] yMin]}]
        set first ""
        foreach box [$via getBoxes] {
          set connect_parent($count) [expr {$first eq "" ? $count : $first}]
          if {$first eq ""} {
            set first $count
          }
          lappend items [list [[$box getTechLayer] getName] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
            [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}] $count]
          incr count
        }
      } else {
        set connect_parent($count) $count
        lappend items [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] $count]
        incr count
      }
    }
  }
  set pin_items {}
  foreach iterm [$net getITerms] {
    set first ""
    foreach box [iterm_boxes $iterm] {
      set connect_parent($count) [expr {$first eq "" ? $count : $first}]
      if {$first eq ""} {
        set first $count
        lappend pin_items $count
      }
      lappend items [concat $box $count]
      incr count
    }
  }
  foreach bterm [$net getBTerms] {
    set first ""
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set connect_parent($count) [expr {$first eq "" ? $count : $first}]
        if {$first eq ""} {
          set first $count
          lappend pin_items $count
        }
        lappend items [list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax] $count]
        incr count
      }
    }
  }
  set by_layer {}
  foreach item $items {
    dict lappend by_layer [lindex $item 0] $item
  }
  dict for {name layer_items} $by_layer {
    set layer_items [lsort -integer -index 1 $layer_items]
    set size [llength $layer_items]
    for {set a 0} {$a < $size} {incr a} {
      lassign [lindex $layer_items $a] - a_x_min a_y_min a_x_max a_y_max a_id
      for {set b [expr {$a + 1}]} {$b < $size} {incr b} {
        lassign [lindex $layer_items $b] - b_x_min b_y_min b_x_max b_y_max b_id
        if {$b_x_min > $a_x_max} {
          break
        }
        if {$b_y_min <= $a_y_max && $a_y_min <= $b_y_max} {
          set connect_parent([find_root connect_parent $a_id]) [find_root connect_parent $b_id]
        }
      }
    }
  }
  set roots {}
  foreach pin_item $pin_items {
    dict set roots [find_root connect_parent $pin_item] 1
  }
  return [expr {[dict size $roots] == 1}]
}
set joined_nets 0
set checked_nets 0
set open_examples {}
foreach owner [dict keys $stacks] {
  set net [$block findNet $owner]
  set whole 1
  foreach pin $pins {
    if {[lindex $pin 0] eq $net && ![inside_area {*}[lrange $pin 3 6]]} {
      set whole 0
    }
  }
  if {!$whole} {
    continue
  }
  incr checked_nets
  if {[net_joined $net]} {
    incr joined_nets
  } elseif {[llength $open_examples] < 10} {
    lappend open_examples $owner
  }
}
foreach example $open_examples {
  utl::info FLW 1113 "Not every pin joined: $example."
}
utl::info FLW 1114 "Connectivity read back: $joined_nets of $checked_nets whole trunk nets in the area have every pin\
  joined ([expr {[clock seconds] - $started}] s)."

# DESIGN RULES
# The router's own checker on the area, which reads every shape of the database: the supply, the obstructions,
# the cells and the drawn wiring. Other nets have no wiring yet.
set drc_report $out/drc.rpt
drt::check_drc -box $area -output_file $drc_report
# Each violation is put under the first of: a trunk net drawn whole, a trunk net with stacks only (its runs
# lie outside the area), any other source.
set violations {}
set report [open $drc_report]
set type ""
while {[gets $report line] >= 0} {
  if {[regexp {^violation type: (.*)$} $line - type]} {
    continue
  }
  if {![regexp {srcs: (.*)$} $line - sources]} {
    continue
  }
  set kind other
  foreach source [split $sources " "] {
    if {![regexp {^net:(.*)$} $source - name] || ![dict exists $trunks $name]} {
      continue
    }
    if {[dict exists $routes $name]} {
      set kind "trunk net drawn whole"
      break
    }
    set kind "trunk net with stacks only"
  }
  dict incr violations "$type on a $kind"
}
close $report
dict for {type count} $violations {
  utl::info FLW 1115 "Check in the area: $type $count."
}
if {[dict size $violations] == 0} {
  utl::info FLW 1115 "Check in the area: no violation in $drc_report."
}
utl::info FLW 1116 "Done in [expr {[clock seconds] - $started}] s."
