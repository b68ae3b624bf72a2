# The flow sources this file inside a procedure, and the procedures below share these names.
global block tech dbu m8 m8_straps track metal via pad_half_height pad_clearance strap_inset m9_span
source $::env(MSE_PROJECT_DIR)/flow/reserved_tracks.tcl

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set power [$block findNet VDD]
set ground [$block findNet VSS]

proc um {value} {
  upvar #0 dbu dbu
  return [expr {round($value * $dbu)}]
}

# PDNGEN'S STACKS
# Every supply shape between M3 and M8, and every supply via above V1, came from pdngen's M2 to M9 stacks.
set removed 0
foreach net [list $power $ground] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set box_via [$box getBlockVia]
        if {$box_via eq "NULL"} {
          set box_via [$box getTechVia]
        }
        set drop [expr {[[$box_via getBottomLayer] getName] ne "M1"}]
      } else {
        set drop [expr {[[$box getTechLayer] getName] in {M3 M4 M5 M6 M7 M8}}]
      }
      if {$drop} {
        odb::dbSBox_destroy $box
        incr removed
      }
    }
  }
}
utl::info FLW 927 "Removed $removed shapes of pdngen's M2 to M9 stacks."

# M8 STRAPS
# These are drawn here and not by pdngen, which judges obstructions by the whole strap crossing and would
# drop stacks that only need a short jog. Each pitch of 12 um holds a VDD strap and, one strap width above
# it, a VSS strap, both 1.6 um wide.
set m8 [$tech findLayer M8]
set m8_width [um 1.6]
set m8_pitch [um 12.0]
set m8_straps {}
for {set y [expr {[$core yMin] + [um 3.0]}]} {$y + 3 * $m8_width <= [$core yMax]} {incr y $m8_pitch} {
  foreach net [list $power $ground] offset [list 0 [expr {2 * $m8_width}]] {
    set swire [lindex [$net getSWires] 0]
    set y_min [expr {$y + $offset}]
    odb::dbSBox_create $swire $m8 [$core xMin] $y_min [$core xMax] [expr {$y_min + $m8_width}] STRIPE
    lappend m8_straps [list [$net getName] $y_min [expr {$y_min + $m8_width}]]
  }
}

# TRACKS
# Each stack puts its M3, M5 and M7 shapes on a track of their layer and its M4 and M6 shapes on a track of
# theirs, as the router expects of supply shapes.
proc track_grid {layer_name} {
  upvar #0 block block tech tech
  set layer [$tech findLayer $layer_name]
  set grid [$block findTrackGrid $layer]
  set tracks [expr {[$layer getDirection] eq "VERTICAL" ? [$grid getGridX] : [$grid getGridY]}]
  return [list [lindex $tracks 0] [expr {[lindex $tracks 1] - [lindex $tracks 0]}]]
}
foreach layer_name {M3 M4 M5 M6 M7} {
  set ::track($layer_name) [track_grid $layer_name]
}

proc nearest_track {layer_name value} {
  lassign $::track($layer_name) origin pitch
  return [expr {$origin + round(double($value - $origin) / $pitch) * $pitch}]
}

proc on_reserved_track {layer_name low high} {
  upvar #0 reserved_keepouts keepouts
  foreach range [dict get $keepouts $layer_name] {
    lassign $range from to
    if {$high > $from && $low < $to} {
      return 1
    }
  }
  return 0
}

# The M6 track nearest to a height whose 32 nm wire stays clear of the reserved tracks' keep-outs. With
# MSE_SUPPLY_M6_TRACKS = beside_reserved, only the two tracks beside each reserved track take supply pads, so
# six tracks in eight carry no supply shape anywhere and a clock trunk on one of them never has to step round a
# column. The stack's M5 landing then reaches up to three M6 pitches.
set ::supply_m6_tracks [expr {[info exists ::env(MSE_SUPPLY_M6_TRACKS)] ? $::env(MSE_SUPPLY_M6_TRACKS) : "nearest"}]
if {$::supply_m6_tracks ni {nearest beside_reserved}} {
  utl::error FLW 928 "MSE_SUPPLY_M6_TRACKS must be nearest or beside_reserved, not $::supply_m6_tracks."
}
proc m6_track {value} {
  lassign $::track(M6) origin pitch
  set half [um 0.016]
  set base [nearest_track M6 $value]
  foreach step {0 1 -1 2 -2 3 -3 4 -4} {
    set y [expr {$base + $step * $pitch}]
    if {[on_reserved_track M6 [expr {$y - $half}] [expr {$y + $half}]]} {
      continue
    }
    if {$::supply_m6_tracks eq "nearest"} {
      return $y
    }
    foreach side [list [expr {$y - $pitch}] [expr {$y + $pitch}]] {
      if {[on_reserved_track M6 [expr {$side - $half}] [expr {$side + $half}]]} {
        return $y
      }
    }
  }
  utl::error FLW 924 "No free M6 track near [expr {double($value) / $::dbu}] um."
}

# M8 LANDING
# The M7 part of a stack ends in a V7 cut at the landing height. A landing inside the stack's own M8 strap
# needs no M8 shape of its own; M9 is reached through the strap. Any other landing gets an M8 pad of
# 190 x 40 nm (the layer's minimum area) and a V8 cut up to the M9 strap, and the pad keeps 140 nm from
# every M8 strap, which clears M8.S.1 to M8.S.6. A stack whose rail runs under the other net's M8 strap
# reaches up or down along M7 to the nearest landing. Every landing lies 40 nm inside the M9 straps' ends.
set pad_half_height [um 0.020]
set pad_clearance [um 0.140]
set strap_inset [um 0.040]

proc landing_kind {net_name y} {
  upvar #0 m8_straps straps pad_half_height half pad_clearance clearance strap_inset inset m9_span span
  lassign $span m9_y_min m9_y_max
  if {$y < $m9_y_min + $inset || $y > $m9_y_max - $inset} {
    return ""
  }
  foreach strap $straps {
    lassign $strap strap_net y_min y_max
    if {$strap_net eq $net_name && $y >= $y_min + $inset && $y <= $y_max - $inset} {
      return strap
    }
  }
  foreach strap $straps {
    lassign $strap strap_net y_min y_max
    if {$y + $half + $clearance > $y_min && $y - $half - $clearance < $y_max} {
      return ""
    }
  }
  return pad
}

proc landing {net_name y} {
  set step [um 0.008]
  for {set i 0} {$i * $step <= [um 1.6]} {incr i} {
    foreach y_try [list [expr {$y - $i * $step}] [expr {$y + $i * $step}]] {
      set kind [landing_kind $net_name $y_try]
      if {$kind ne ""} {
        return [list $y_try $kind]
      }
    }
  }
  utl::error FLW 925 "No M8 landing within 1.6 um of [expr {double($y) / $::dbu}] um."
}

# STACK SHAPES
# Cut shapes come from the technology's fixed vias. Metal shapes are drawn as rectangles that enclose the
# cuts above and below, and grow along their layer's direction to the layer's minimum area.
set via(V2) [$tech findVia VIA23]
set via(V3) [$tech findVia VIA34]
set via(V4) [$tech findVia VIA45]
set via(V5) [$tech findVia VIA56]
set via(V6) [$tech findVia VIA67]
set via(V7) [$tech findVia VIA78]
set via(V8) [$tech findVia VIA89]

# Layer: half width, end extension beyond a cut's center, minimum length.
array set metal {
  M3 {0.009 0.017 0.040}
  M4 {0.012 0.023 0.084}
  M5 {0.012 0.027 0.084}
  M6 {0.016 0.027 0.070}
  M7 {0.016 0.027 0.070}
}

proc draw_wire {swire layer_name from to at} {
  lassign $::metal($layer_name) half_width extension min_length
  set layer [$::tech findLayer $layer_name]
  set low [expr {min($from, $to) - [um $extension]}]
  set high [expr {max($from, $to) + [um $extension]}]
  set short [expr {[um $min_length] - ($high - $low)}]
  if {$short > 0} {
    set low [expr {$low - ($short + 1) / 2}]
    set high [expr {$high + ($short + 1) / 2}]
  }
  set half [um $half_width]
  if {[$layer getDirection] eq "VERTICAL"} {
    odb::dbSBox_create $swire $layer [expr {$at - $half}] $low [expr {$at + $half}] $high STRIPE
  } else {
    odb::dbSBox_create $swire $layer $low [expr {$at - $half}] $high [expr {$at + $half}] STRIPE
  }
}

proc draw_via {swire cut x y} {
  odb::dbSBox_create $swire $::via($cut) $x $y STRIPE
}

# COLUMNS
# One column under each M9 strap, on the M7 track at its center, which the strap placement keeps two
# tracks from a reserved one.
set columns {}
foreach net [list $power $ground] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} {
        continue
      }
      set x [nearest_track M7 [expr {([$box xMin] + [$box xMax]) / 2}]]
      if {[on_reserved_track M7 [expr {$x - [um 0.016]}] [expr {$x + [um 0.016]}]]} {
        utl::error FLW 926 "The M9 strap at [expr {double($x) / $dbu}] um is centered on a reserved M7 track."
      }
      lappend columns [list $net $x [$box xMin] [$box xMax]]
      set m9_span [list [$box yMin] [$box yMax]]
    }
  }
}

# FEET
# A stack starts on an M2 rail (V2 up) or on an SRAM's M4 supply pin (V4 up) wherever a column of its net
# crosses one, at least 0.2 um inside the rail's or pin's ends.
set feet {}
foreach net [list $power $ground] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M2" || [$box getDY] > [um 0.1]} {
        continue
      }
      lappend feet [list $net M2 [$box xMin] [$box xMax] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
  }
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set orient [$inst getOrient]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ni {POWER GROUND}} {
      continue
    }
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach shape [$mpin getGeometry] {
        if {[[$shape getTechLayer] getName] ne "M4"} {
          continue
        }
        set x_min [$shape xMin]
        set x_max [$shape xMax]
        set y_min [$shape yMin]
        set y_max [$shape yMax]
        if {$orient in {MY R180}} {
          lassign [list [expr {[$master getWidth] - $x_max}] [expr {[$master getWidth] - $x_min}]] x_min x_max
        }
        if {$orient in {MX R180}} {
          lassign [list [expr {[$master getHeight] - $y_max}] [expr {[$master getHeight] - $y_min}]] y_min y_max
        }
        lappend feet [list $net M4 [expr {[$box xMin] + $x_min}] [expr {[$box xMin] + $x_max}] \
          [expr {[$box yMin] + ($y_min + $y_max) / 2}]]
      }
    }
  }
}

# BUILD
# Per stack: V2 at the rail, M3 up to the nearest M4 track, V3, M4 across to the column's M5 track, V4, M5
# up or down to a free M6 track, V5, M6 across to the column's M7 track, V6, M7 up or down to the landing,
# V7, and at a pad landing the M8 pad and V8. Landings in one column closer than 0.25 um are merged, so
# cuts and pads keep their spacing.
set merge_distance [um 0.25]
set end_margin [um 0.2]
set stacks 0
set jogged 0
set landings 0
foreach column $columns {
  lassign $column net x7 strap_x_min strap_x_max
  set net_name [$net getName]
  set swire [lindex [$net getSWires] 0]
  set x5 [nearest_track M5 $x7]
  set x3 [nearest_track M3 $x7]
  set used {}
  set column_feet {}
  foreach foot $feet {
    lassign $foot foot_net layer_name x_min x_max y
    if {$foot_net eq $net && $x_min + $end_margin <= $x7 && $x_max - $end_margin >= $x7} {
      lappend column_feet [list $layer_name $y]
    }
  }
  foreach foot [lsort -integer -index 1 $column_feet] {
    lassign $foot layer_name y
    if {$layer_name eq "M2"} {
      set y4 [nearest_track M4 $y]
      draw_via $swire V2 $x3 $y
      draw_wire $swire M3 $y $y4 $x3
      draw_via $swire V3 $x3 $y4
      draw_wire $swire M4 $x3 $x5 $y4
    } else {
      set y4 $y
    }
    set y6 [m6_track $y4]
    draw_via $swire V4 $x5 $y4
    draw_wire $swire M5 $y4 $y6 $x5
    draw_via $swire V5 $x5 $y6
    draw_wire $swire M6 $x5 $x7 $y6
    draw_via $swire V6 $x7 $y6

    lassign [landing $net_name $y6] y8 kind
    set merged 0
    foreach earlier $used {
      if {abs($earlier - $y8) < $merge_distance} {
        set y8 $earlier
        set merged 1
        break
      }
    }
    draw_wire $swire M7 $y6 $y8 $x7
    if {$y8 != $y6} {
      incr jogged
    }
    if {!$merged} {
      draw_via $swire V7 $x7 $y8
      if {$kind eq "pad"} {
        odb::dbSBox_create $swire $m8 [expr {$x7 - [um 0.095]}] [expr {$y8 - $pad_half_height}] \
          [expr {$x7 + [um 0.095]}] [expr {$y8 + $pad_half_height}] STRIPE
        draw_via $swire V8 $x7 $y8
      }
      lappend used $y8
      incr landings
    }
    incr stacks
  }
}
utl::info FLW 921 "Drew $stacks via stacks in [llength $columns] columns: $landings M8 landings, $jogged stacks jogged on M7."

# M8 TO M9
# Each crossing of an M8 and an M9 strap of one net gets a column of single V8 cuts at a pitch of 114 nm,
# which the deck's V8 spacing allows.
set cut_pitch [um 0.114]
set crossings 0
foreach column $columns {
  lassign $column net x7
  set swire [lindex [$net getSWires] 0]
  foreach strap $m8_straps {
    lassign $strap strap_net y_min y_max
    if {$strap_net ne [$net getName]} {
      continue
    }
    for {set y [expr {$y_min + $cut_pitch}]} {$y < $y_max - $cut_pitch / 2} {incr y $cut_pitch} {
      draw_via $swire V8 $x7 $y
    }
    incr crossings
  }
}
utl::info FLW 923 "Joined $crossings M8 and M9 strap crossings."
