source $::env(MSE_PROJECT_DIR)/scripts/pin_access.tcl

# TRUNK NETS
# The trace of the yield-rules script, from the clock ports through buffers, inverters and clock gates. A net
# that drives one of those is a trunk net. A buffer that drives no net is a dummy load of a leaf net, not a
# tree cell. The trace needs every pin connected, so it runs on the full database only.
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

proc trunk_nets {block} {
  set pending {}
  foreach port {core_clk fabric_clk} {
    set bterm [$block findBTerm $port]
    if {$bterm ne "NULL" && [$bterm getNet] ne "NULL"} {
      lappend pending [$bterm getNet]
    }
  }
  set trunks {}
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
      lappend trunks $net
    }
  }
  return $trunks
}

# FILES
proc read_lines {file_name} {
  set channel [open $file_name]
  set text [string trim [read $channel]]
  close $channel
  return [expr {$text eq "" ? {} : [split $text "\n"]}]
}

proc write_lines {file_name lines} {
  set channel [open $file_name w]
  if {[llength $lines]} {
    puts $channel [join $lines "\n"]
  }
  close $channel
}

# BOXES
proc boxes_touch {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 <= $bx1 && $bx0 <= $ax1 && $ay0 <= $by1 && $by0 <= $ay1}]
}

proc grow_box {box margin} {
  lassign $box x0 y0 x1 y1
  return [list [expr {$x0 - $margin}] [expr {$y0 - $margin}] [expr {$x1 + $margin}] [expr {$y1 + $margin}]]
}

# Boxes sorted into square bins of the given size, for finding what touches a box.
proc bin_boxes {entries bin} {
  set bins {}
  foreach entry $entries {
    lassign [lindex $entry 1] x0 y0 x1 y1
    for {set i [expr {$x0 / $bin}]} {$i <= $x1 / $bin} {incr i} {
      for {set j [expr {$y0 / $bin}]} {$j <= $y1 / $bin} {incr j} {
        dict lappend bins "$i $j" $entry
      }
    }
  }
  return $bins
}

# Entries {name box} of the bins that touch the box.
proc binned_touching {bins bin box} {
  lassign $box x0 y0 x1 y1
  set found {}
  for {set i [expr {$x0 / $bin}]} {$i <= $x1 / $bin} {incr i} {
    for {set j [expr {$y0 / $bin}]} {$j <= $y1 / $bin} {incr j} {
      if {![dict exists $bins "$i $j"]} {
        continue
      }
      foreach entry [dict get $bins "$i $j"] {
        if {[boxes_touch [lindex $entry 1] $box]} {
          lappend found $entry
        }
      }
    }
  }
  return $found
}

# PIN WINDOWS
# Each pin's box grown by the pin-access reach. With a gap, two windows of one net that would touch are cut
# back to either side of the middle between their pins, the gap apart, because the router otherwise joins two
# close pins of the net (a buffer's output and the dummy load beside it) with one M2 run that no single window
# holds. A cut leaves each window at least the gap beyond its own pin, so that the access via's enclosure over
# the pin stays open (on dev16 a cut 1 nm from a pin gave a short), and pins closer than three gaps keep their
# whole windows.
proc pin_windows {net reach_x reach_y {gap 0}} {
  set pins {}
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    lappend pins [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend pins [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  set windows {}
  foreach pin $pins {
    lassign $pin x0 y0 x1 y1
    lappend windows [list [expr {$x0 - $reach_x}] [expr {$y0 - $reach_y}] [expr {$x1 + $reach_x}] \
      [expr {$y1 + $reach_y}]]
  }
  if {$gap == 0} {
    return $windows
  }
  set count [llength $pins]
  for {set i 0} {$i < $count} {incr i} {
    for {set j [expr {$i + 1}]} {$j < $count} {incr j} {
      if {![boxes_touch [lindex $windows $i] [lindex $windows $j]]} {
        continue
      }
      lassign [lindex $pins $i] ax0 ay0 ax1 ay1
      lassign [lindex $pins $j] bx0 by0 bx1 by1
      set apart_x [expr {max($bx0 - $ax1, $ax0 - $bx1)}]
      set apart_y [expr {max($by0 - $ay1, $ay0 - $by1)}]
      if {max($apart_x, $apart_y) <= 3 * $gap} {
        continue
      }
      if {$apart_x >= $apart_y} {
        set low [expr {$ax1 < $bx0 ? $i : $j}]
        set high [expr {$low == $i ? $j : $i}]
        set middle [expr {($ax1 < $bx0 ? $ax1 + $bx0 : $bx1 + $ax0) / 2}]
        lset windows $low 2 [expr {min([lindex $windows $low 2], $middle - $gap / 2)}]
        lset windows $high 0 [expr {max([lindex $windows $high 0], $middle + $gap / 2)}]
      } else {
        set low [expr {$ay1 < $by0 ? $i : $j}]
        set high [expr {$low == $i ? $j : $i}]
        set middle [expr {($ay1 < $by0 ? $ay1 + $by0 : $by1 + $ay0) / 2}]
        lset windows $low 3 [expr {min([lindex $windows $low 3], $middle - $gap / 2)}]
        lset windows $high 1 [expr {max([lindex $windows $high 1], $middle + $gap / 2)}]
      }
    }
  }
  return $windows
}

# Windows of the named nets as a dict of name to boxes, the gap in um.
proc net_windows {block names {gap_um 0}} {
  lassign [pin_access_reach [[$block getDataBase] getTech]] reach_x reach_y
  set gap [expr {round($gap_um * [$block getDbUnitsPerMicron])}]
  set windows {}
  foreach name $names {
    dict set windows $name [pin_windows [$block findNet $name] $reach_x $reach_y $gap]
  }
  return $windows
}

# GROUPS
# Two nets conflict when a window of one touches a window of the other, because a wire could run from its own
# window straight into the other's. A net also conflicts with every net that has a window inside one of its
# areas (its guides or its earlier wiring, grown), where it could step down from M6 into that window. The nets
# are coloured greedily, most conflicts first and then by name, so the groups repeat from run to run.
proc window_groups {windows areas bin} {
  set entries {}
  dict for {name boxes} $windows {
    foreach box $boxes {
      lappend entries [list $name $box]
    }
  }
  set bins [bin_boxes $entries $bin]
  set neighbours {}
  dict for {name boxes} $windows {
    dict set neighbours $name {}
  }
  foreach entry $entries {
    lassign $entry name box
    foreach other [binned_touching $bins $bin $box] {
      if {[lindex $other 0] ne $name} {
        dict set neighbours $name [lindex $other 0] 1
      }
    }
  }
  dict for {name boxes} $areas {
    foreach box $boxes {
      foreach other [binned_touching $bins $bin $box] {
        set other_name [lindex $other 0]
        if {$other_name ne $name} {
          dict set neighbours $name $other_name 1
          dict set neighbours $other_name $name 1
        }
      }
    }
  }
  set order {}
  dict for {name others} $neighbours {
    lappend order [list $name [dict size $others]]
  }
  set order [lsort -integer -decreasing -index 1 [lsort -index 0 $order]]
  set colours {}
  set groups {}
  foreach entry $order {
    set name [lindex $entry 0]
    set taken {}
    foreach other [dict keys [dict get $neighbours $name]] {
      if {[dict exists $colours $other]} {
        dict set taken [dict get $colours $other] 1
      }
    }
    set colour 0
    while {[dict exists $taken $colour]} {
      incr colour
    }
    dict set colours $name $colour
    if {$colour == [llength $groups]} {
      lappend groups {}
    }
    lset groups $colour [concat [lindex $groups $colour] [list $name]]
  }
  return $groups
}

# CLOSED AREA
# The die outside the open windows as rectangles: the die is cut into bands at the windows' edges in y, each
# band into the spans between windows in x, and a span that repeats in the next band grows into it.
proc closed_rects {die windows} {
  lassign $die die_x0 die_y0 die_x1 die_y1
  set clipped {}
  foreach window $windows {
    lassign $window x0 y0 x1 y1
    set x0 [expr {max($x0, $die_x0)}]
    set y0 [expr {max($y0, $die_y0)}]
    set x1 [expr {min($x1, $die_x1)}]
    set y1 [expr {min($y1, $die_y1)}]
    if {$x0 < $x1 && $y0 < $y1} {
      lappend clipped [list $x0 $y0 $x1 $y1]
    }
  }
  set edges [list $die_y0 $die_y1]
  foreach window $clipped {
    lappend edges [lindex $window 1] [lindex $window 3]
  }
  set edges [lsort -integer -unique $edges]
  set by_bottom [lsort -integer -index 1 $clipped]
  set active {}
  set next 0
  set growing {}
  set rects {}
  for {set i 0} {$i < [llength $edges] - 1} {incr i} {
    set y_min [lindex $edges $i]
    while {$next < [llength $by_bottom] && [lindex $by_bottom $next 1] <= $y_min} {
      lappend active [lindex $by_bottom $next]
      incr next
    }
    set still {}
    set spans {}
    foreach window $active {
      if {[lindex $window 3] > $y_min} {
        lappend still $window
        lappend spans [list [lindex $window 0] [lindex $window 2]]
      }
    }
    set active $still
    set closed {}
    set x $die_x0
    foreach span [lsort -integer -index 0 $spans] {
      lassign $span from to
      if {$from > $x} {
        lappend closed "$x $from"
      }
      set x [expr {max($x, $to)}]
    }
    if {$x < $die_x1} {
      lappend closed "$x $die_x1"
    }
    set kept {}
    foreach span $closed {
      dict set kept $span [expr {[dict exists $growing $span] ? [dict get $growing $span] : $y_min}]
    }
    dict for {span bottom} $growing {
      if {![dict exists $kept $span]} {
        lassign $span x0 x1
        lappend rects [list $x0 $bottom $x1 $y_min]
      }
    }
    set growing $kept
  }
  dict for {span bottom} $growing {
    lassign $span x0 x1
    lappend rects [list $x0 $bottom $x1 $die_y1]
  }
  return $rects
}

proc close_layers {block layer_names rects} {
  set tech [[$block getDataBase] getTech]
  set obstructions {}
  foreach layer_name $layer_names {
    set layer [$tech findLayer $layer_name]
    foreach rect $rects {
      lappend obstructions [odb::dbObstruction_create $block $layer {*}$rect]
    }
  }
  return $obstructions
}

# WIRING SHAPES
# Every segment and via of a net's wiring as {layer-or-via x_min y_min x_max y_max kind}, sorted, so two
# states of a net compare as lists.
proc wire_shapes {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return {}
  }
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
        lappend shapes [list [$via getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] via]
      } else {
        lappend shapes [list [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] \
          [$shape yMax] wire]
      }
    }
  }
  return [lsort $shapes]
}

# Obstructions for the shapes of a net's wiring that touch one of the binned areas: a wire gives one box on
# its layer, a via one box on each of its layers.
proc wiring_obstructions {block net area_bins bin} {
  set obstructions {}
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  $paths begin [$net getWire]
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      set box [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
      if {[llength [binned_touching $area_bins $bin $box]] == 0} {
        continue
      }
      if {![$shape isVia]} {
        lappend obstructions [odb::dbObstruction_create $block [$shape getTechLayer] {*}$box]
        continue
      }
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      set point [$path_shape cget -point]
      set x [$point getX]
      set y [$point getY]
      foreach part [$via getBoxes] {
        lappend obstructions [odb::dbObstruction_create $block [$part getTechLayer] [expr {$x + [$part xMin]}] \
          [expr {$y + [$part yMin]}] [expr {$x + [$part xMax]}] [expr {$y + [$part yMax]}]]
      }
    }
  }
  return $obstructions
}

# WIRE TYPE
# The detailed router takes a net as fixed from the wire type of its wire's first path, and the type sits in
# each path's opcode, so dbNet setWireType alone does not reach it. The wire is decoded, destroyed and encoded
# again with every path of the given type, and the raw opcodes and data are compared with the old ones: only
# the type bits of path opcodes may change. Returns "" or what differs.
proc set_wire_type {net type} {
  set wire [$net getWire]
  set old_opcodes {}
  set old_data {}
  for {set i 0} {$i < [$wire length]} {incr i} {
    lappend old_opcodes [$wire getOpcode $i]
    lappend old_data [$wire getData $i]
  }
  set steps {}
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  while {1} {
    set opcode [$decoder next]
    switch -- $opcode {
      0 {lappend steps [list path [$decoder getLayer]]}
      4 {lappend steps [list point {*}[$decoder getPoint]]}
      5 {lappend steps [list point {*}[$decoder getPoint_ext]]}
      6 {lappend steps [list via [$decoder getVia]]}
      7 {lappend steps [list tech_via [$decoder getTechVia]]}
      8 {
        # getRect has no Tcl binding for its outputs, so the four offsets are read from the wire's data.
        set index [$decoder getJunctionId]
        lappend steps [list rect {*}[lmap i {0 1 2 3} {$wire getData [expr {$index + $i}]}]]
      }
      9 {lappend steps [list iterm [$decoder getITerm]]}
      10 {lappend steps [list bterm [$decoder getBTerm]]}
      12 {break}
      default {
        utl::error FLW 1300 "Net [$net getName]: wire opcode $opcode is not handled."
      }
    }
  }
  odb::dbWire_destroy $wire
  set wire [odb::dbWire_create $net]
  set encoder [odb::dbWireEncoder]
  $encoder begin $wire
  foreach step $steps {
    set arguments [lrange $step 1 end]
    switch -- [lindex $step 0] {
      path {$encoder newPath {*}$arguments $type}
      point {$encoder addPoint {*}$arguments}
      via {$encoder addVia {*}$arguments}
      tech_via {$encoder addTechVia {*}$arguments}
      rect {$encoder addRect {*}$arguments}
      iterm {$encoder addITerm {*}$arguments}
      bterm {$encoder addBTerm {*}$arguments}
    }
  }
  $encoder end
  $net setWireType $type

  # Raw opcodes: bits 0-4 the operation, bits 5-7 the wire type of PATH (0), SHORT (1), JUNCTION (2), VWIRE (13).
  set type_bits [dict get {FIXED 0x40 ROUTED 0x60} $type]
  set wire [$net getWire]
  if {[$wire length] != [llength $old_opcodes]} {
    return "length [$wire length], was [llength $old_opcodes]"
  }
  for {set i 0} {$i < [$wire length]} {incr i} {
    set old [lindex $old_opcodes $i]
    if {($old & 0x1f) in {0 1 2 13}} {
      set old [expr {($old & 0x1f) | $type_bits}]
    }
    if {[$wire getOpcode $i] != $old || [$wire getData $i] != [lindex $old_data $i]} {
      return "opcode $i: [$wire getOpcode $i] [$wire getData $i], was [lindex $old_opcodes $i] [lindex $old_data $i]"
    }
  }
  return ""
}

proc first_wire_type {net} {
  set decoder [odb::dbWireDecoder]
  $decoder begin [$net getWire]
  $decoder next
  return [$decoder getWireType]
}

# CONNECTIONS
# Every net with its type and guide count, every port with its net and pins, every instance pin with its net,
# one line each and sorted, so two dumps compare as text.
proc write_connections {block file_name} {
  set lines {}
  foreach net [$block getNets] {
    lappend lines [list net [$net getName] [$net getSigType] [$net isSpecial] [$net getWireType] \
      [llength [$net getGuides]]]
  }
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    set mod_net [$bterm getModNet]
    lappend lines [list port [$bterm getName] [expr {$net eq "NULL" ? "-" : [$net getName]}] \
      [expr {$mod_net eq "NULL" ? "-" : [$mod_net getName]}] [$bterm getSigType] [$bterm getIoType]]
    foreach bpin [$bterm getBPins] {
      set line [list port_pin [$bterm getName] [$bpin getPlacementStatus]]
      foreach box [$bpin getBoxes] {
        lappend line [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
      }
      lappend lines $line
    }
  }
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      set mod_net [$iterm getModNet]
      lappend lines [list pin [$inst getName]/[[$iterm getMTerm] getName] \
        [expr {$net eq "NULL" ? "-" : [$net getName]}] [expr {$mod_net eq "NULL" ? "-" : [$mod_net getName]}]]
    }
  }
  write_lines $file_name [lsort $lines]
  return [llength $lines]
}

# SCOPE
# A net that must not be routed gives up its pins: instance pins are disconnected from the net (the
# hierarchical connection stays), and ports move to one special placeholder net, because the router stops
# on a port without a net and does not route a special net. Returns what attach_pins needs.
proc detach_pins {net placeholder} {
  set iterms [$net getITerms]
  set bterms [$net getBTerms]
  foreach iterm $iterms {
    $iterm disconnectDbNet
  }
  foreach bterm $bterms {
    $bterm disconnectDbNet
    $bterm connect $placeholder
  }
  return [list $iterms $bterms]
}

proc attach_pins {net detached} {
  lassign $detached iterms bterms
  foreach iterm $iterms {
    $iterm connect $net
  }
  foreach bterm $bterms {
    $bterm disconnectDbNet
    $bterm connect $net
  }
}

# REMAINING WIRES
# Wires of the named trunk nets on M1 to M5 that no window of their own net holds, as the yield-rules script
# counts them, one line each with the nearest pin and the windows of other trunk nets that hold the wire.
proc remaining_wires {block names windows bin} {
  set dbu [$block getDbUnitsPerMicron]
  set entries {}
  dict for {name boxes} $windows {
    foreach box $boxes {
      lappend entries [list $name $box]
    }
  }
  set bins [bin_boxes $entries $bin]
  set lines {}
  foreach name $names {
    set net [$block findNet $name]
    set own [dict get $windows $name]
    foreach shape [wire_shapes $net] {
      lassign $shape layer x0 y0 x1 y1 kind
      if {$kind ne "wire" || $layer ni {M1 M2 M3 M4 M5}} {
        continue
      }
      set box [list $x0 $y0 $x1 $y1]
      set held 0
      foreach window $own {
        lassign $window wx0 wy0 wx1 wy1
        if {$x0 >= $wx0 && $y0 >= $wy0 && $x1 <= $wx1 && $y1 <= $wy1} {
          set held 1
          break
        }
      }
      if {$held} {
        continue
      }
      set nearest ""
      set distance ""
      foreach iterm [$net getITerms] {
        set pin [$iterm getBBox]
        set gap [expr {max(0, [$pin xMin] - $x1, $x0 - [$pin xMax], [$pin yMin] - $y1, $y0 - [$pin yMax])}]
        if {$distance eq "" || $gap < $distance} {
          set distance $gap
          set nearest "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        }
      }
      set others {}
      foreach entry [binned_touching $bins $bin $box] {
        lassign $entry other window
        lassign $window wx0 wy0 wx1 wy1
        if {$other ne $name && $x0 >= $wx0 && $y0 >= $wy0 && $x1 <= $wx1 && $y1 <= $wy1} {
          dict set others $other 1
        }
      }
      lappend lines [list $name $layer [format "%.3f %.3f %.3f %.3f" [expr {double($x0) / $dbu}] \
        [expr {double($y0) / $dbu}] [expr {double($x1) / $dbu}] [expr {double($y1) / $dbu}]] \
        nearest $nearest [format %.3f [expr {$distance eq "" ? -1 : double($distance) / $dbu}]] \
        inside [dict keys $others]]
    }
  }
  return $lines
}

# DRC REPORT
proc violation_count {report} {
  if {![file readable $report]} {
    utl::error FLW 1301 "The router wrote no violation report $report."
  }
  set channel [open $report]
  set count [regexp -all -line {^\s*violation type:} [read $channel]]
  close $channel
  return $count
}
