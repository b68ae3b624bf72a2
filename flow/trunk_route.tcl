source $::env(MSE_PROJECT_DIR)/scripts/pin_access.tcl

# TRUNK NETS
# Traced from the clock ports through buffers, inverters and clock gates, as the yield-rules script does.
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

# PIN-ACCESS WINDOWS
# Each pin's box grown by the pin-access reach, as {x_min y_min x_max y_max} in database units. With a gap,
# two windows of the net that would touch are cut back to either side of the middle between their pins, the
# gap apart, because the router otherwise joins two close pins of the net (a buffer's output and the dummy
# load beside it) with one M2 or M3 run, which no single window holds.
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
      if {max($apart_x, $apart_y) <= $gap} {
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

proc boxes_touch {a b} {
  lassign $a ax0 ay0 ax1 ay1
  lassign $b bx0 by0 bx1 by1
  return [expr {$ax0 <= $bx1 && $bx0 <= $ax1 && $ay0 <= $by1 && $by0 <= $ay1}]
}

# GROUPS
# Two nets conflict when a window of one overlaps or abuts a window of the other, because a wire could then
# run from its own window straight into the other net's. With routing areas given, a net also conflicts with
# every net that has a window inside its area, where it could step down from M6 into that window. The nets
# are coloured greedily in a fixed order, most conflicts first and then by name, so the groups repeat from run
# to run. Returns a list of groups, each a list of net names.
proc window_groups {windows bin {areas {}}} {
  set bins {}
  dict for {name boxes} $windows {
    foreach box $boxes {
      lassign $box x0 y0 x1 y1
      for {set i [expr {$x0 / $bin}]} {$i <= $x1 / $bin} {incr i} {
        for {set j [expr {$y0 / $bin}]} {$j <= $y1 / $bin} {incr j} {
          dict lappend bins "$i $j" [list $name $box]
        }
      }
    }
  }
  set neighbours {}
  dict for {name boxes} $windows {
    dict set neighbours $name {}
  }
  dict for {key entries} $bins {
    set count [llength $entries]
    for {set a 0} {$a < $count} {incr a} {
      lassign [lindex $entries $a] name_a box_a
      for {set b [expr {$a + 1}]} {$b < $count} {incr b} {
        lassign [lindex $entries $b] name_b box_b
        if {$name_a ne $name_b && [boxes_touch $box_a $box_b]} {
          dict set neighbours $name_a $name_b 1
          dict set neighbours $name_b $name_a 1
        }
      }
    }
  }
  dict for {name boxes} $areas {
    foreach box $boxes {
      lassign $box x0 y0 x1 y1
      for {set i [expr {$x0 / $bin}]} {$i <= $x1 / $bin} {incr i} {
        for {set j [expr {$y0 / $bin}]} {$j <= $y1 / $bin} {incr j} {
          if {![dict exists $bins "$i $j"]} {
            continue
          }
          foreach entry [dict get $bins "$i $j"] {
            lassign $entry other window
            if {$other ne $name && [boxes_touch $box $window]} {
              dict set neighbours $name $other 1
              dict set neighbours $other $name 1
            }
          }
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
# The area outside the open windows, as rectangles: the die is cut into bands between the windows' edges in y,
# each band into the spans between windows in x, and a span that repeats in the next band grows into it.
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
    set y_max [lindex $edges [expr {$i + 1}]]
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
      if {[dict exists $growing $span]} {
        dict set kept $span [dict get $growing $span]
      } else {
        dict set kept $span $y_min
      }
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
      lassign $rect x0 y0 x1 y1
      lappend obstructions [odb::dbObstruction_create $block $layer $x0 $y0 $x1 $y1]
    }
  }
  return $obstructions
}

# WIRING
# Every shape of a net's wiring, as {layer x_min y_min x_max y_max via}, sorted, for comparing two states.
proc wiring_shapes {net} {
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

# HOLD
# The detailed router takes a net as fixed when the first path of its wiring has wire type FIXED, and as
# routed at all only when the net's own wire type is ROUTED or FIXED, so both are set. The wiring is decoded
# and encoded again path by path with type FIXED, since odb has no call that changes the type in place. A
# patch's offsets are read from the wire's data, because the decoder's getRect takes no Tcl arguments.
proc hold_wiring {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return 0
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set items {}
  while {1} {
    set opcode [$decoder next]
    switch -- $opcode {
      0 {
        set last_path [llength $items]
        lappend items [list path [$decoder getLayer] NULL]
      }
      4 {
        lappend items [list point {*}[$decoder getPoint]]
      }
      5 {
        lappend items [list point {*}[$decoder getPoint_ext]]
      }
      6 {
        lappend items [list via [$decoder getVia]]
      }
      7 {
        lappend items [list tech_via [$decoder getTechVia]]
      }
      8 {
        set index [$decoder getJunctionId]
        lappend items [list rect [$wire getData $index] [$wire getData [expr {$index + 1}]] \
          [$wire getData [expr {$index + 2}]] [$wire getData [expr {$index + 3}]]]
      }
      9 {
        lappend items [list iterm [$decoder getITerm]]
      }
      10 {
        lappend items [list bterm [$decoder getBTerm]]
      }
      11 {
        lset items $last_path 2 [$decoder getRule]
      }
      12 {
        break
      }
      default {
        utl::error FLW 1031 "Net [$net getName]: wiring opcode $opcode is not handled."
      }
    }
  }
  odb::dbWire_destroy $wire
  set wire [odb::dbWire_create $net]
  set encoder [odb::dbWireEncoder]
  $encoder begin $wire
  foreach item $items {
    set arguments [lassign $item kind]
    switch -- $kind {
      path {
        lassign $arguments layer rule
        if {$rule eq "NULL"} {
          $encoder newPath $layer FIXED
        } else {
          $encoder newPath $layer FIXED $rule
        }
      }
      point {
        $encoder addPoint {*}$arguments
      }
      via {
        $encoder addVia {*}$arguments
      }
      tech_via {
        $encoder addTechVia {*}$arguments
      }
      rect {
        $encoder addRect {*}$arguments
      }
      iterm {
        $encoder addITerm {*}$arguments
      }
      bterm {
        $encoder addBTerm {*}$arguments
      }
    }
  }
  $encoder end
  $net setWireType FIXED
  return 1
}

proc first_wire_type {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return NONE
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  $decoder next
  return [$decoder getWireType]
}

# DRC REPORT
proc violation_count {report} {
  if {![file readable $report]} {
    utl::error FLW 1033 "The router wrote no violation report $report."
  }
  set file [open $report]
  set count [regexp -all -line {^\s*violation type:} [read $file]]
  close $file
  return $count
}

# SCOPE
# A net waiting for its group gives up its pins and its guides, since the router warns on every guide
# without a pin. Its port leaves the database and comes back with the same pin, because the router crashes
# on a port without a net and stops on a port whose net has no other pin. Returns what attach_net needs.
proc detach_net {net} {
  set iterms [$net getITerms]
  set ports {}
  foreach bterm [$net getBTerms] {
    set pins {}
    foreach bpin [$bterm getBPins] {
      set boxes {}
      foreach box [$bpin getBoxes] {
        lappend boxes [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
      lappend pins [list [$bpin getPlacementStatus] $boxes]
    }
    lappend ports [list [$bterm getName] [$bterm getIoType] [$bterm getSigType] $pins]
  }
  set guides {}
  foreach guide [$net getGuides] {
    lappend guides [list [$guide getLayer] [$guide getViaLayer] [$guide getBox] [$guide isCongested] \
      [$guide isJumper] [$guide isConnectedToTerm]]
  }
  foreach iterm $iterms {
    $iterm disconnect
  }
  foreach bterm [$net getBTerms] {
    odb::dbBTerm_destroy $bterm
  }
  $net clearGuides
  return [list $iterms $ports $guides]
}

proc attach_net {net detached} {
  lassign $detached iterms ports guides
  foreach iterm $iterms {
    $iterm connect $net
  }
  foreach port $ports {
    lassign $port name io_type sig_type pins
    set bterm [odb::dbBTerm_create $net $name]
    $bterm setIoType $io_type
    $bterm setSigType $sig_type
    foreach pin $pins {
      lassign $pin status boxes
      set bpin [odb::dbBPin_create $bterm]
      foreach box $boxes {
        odb::dbBox_create $bpin {*}$box
      }
      $bpin setPlacementStatus $status
    }
  }
  foreach entry $guides {
    lassign $entry layer via_layer box congested jumper to_term
    set guide [odb::dbGuide_create $net $layer $via_layer $box $congested]
    $guide setIsJumper $jumper
    $guide setIsConnectedToTerm $to_term
  }
}

# ROUTE ONE GROUP
# Closes M2 to M5 outside the group's windows, routes, opens the layers again and holds the new wiring. Only
# the group's nets and the nets held before may be attached. Returns {seconds rectangles}.
proc route_group {block nets windows iterations report} {
  set open {}
  foreach net $nets {
    lappend open {*}[dict get $windows [$net getName]]
  }
  set die [$block getDieArea]
  set rects [closed_rects [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] $open]
  set obstructions [close_layers $block {M2 M3 M4 M5} $rects]

  set start [clock seconds]
  detailed_route -droute_end_iter $iterations -verbose 1 -output_drc $report
  set seconds [expr {[clock seconds] - $start}]

  foreach obstruction $obstructions {
    odb::dbObstruction_destroy $obstruction
  }
  foreach net $nets {
    hold_wiring $net
  }
  return [list $seconds [llength $rects]]
}

# REMAINING WIRES
# Every wire of a trunk net on M1 to M5 that no window of its own net holds, as the yield-rules script counts
# them, with the nearest pin of the net and the windows of other trunk nets that it lies in or touches.
proc remaining_wires {block trunks windows bin} {
  set dbu [$block getDbUnitsPerMicron]
  set bins {}
  dict for {name boxes} $windows {
    foreach box $boxes {
      lassign $box x0 y0 x1 y1
      for {set i [expr {$x0 / $bin}]} {$i <= $x1 / $bin} {incr i} {
        for {set j [expr {$y0 / $bin}]} {$j <= $y1 / $bin} {incr j} {
          dict lappend bins "$i $j" [list $name $box]
        }
      }
    }
  }
  set lines {}
  foreach net $trunks {
    set name [$net getName]
    set own [dict get $windows $name]
    set pins {}
    foreach iterm [$net getITerms] {
      lappend pins [list "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" [$iterm getBBox]]
    }
    foreach bterm [$net getBTerms] {
      lappend pins [list [$bterm getName] [$bterm getBBox]]
    }
    foreach shape [wiring_shapes $net] {
      lassign $shape layer x0 y0 x1 y1 kind
      if {$kind ne "wire" || $layer ni {M1 M2 M3 M4 M5}} {
        continue
      }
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
      foreach pin $pins {
        lassign $pin pin_name box
        set gap [expr {max(0, [$box xMin] - $x1, $x0 - [$box xMax], [$box yMin] - $y1, $y0 - [$box yMax])}]
        if {$distance eq "" || $gap < $distance} {
          set distance $gap
          set nearest $pin_name
        }
      }
      set inside {}
      set touched {}
      for {set i [expr {$x0 / $bin}]} {$i <= $x1 / $bin} {incr i} {
        for {set j [expr {$y0 / $bin}]} {$j <= $y1 / $bin} {incr j} {
          if {![dict exists $bins "$i $j"]} {
            continue
          }
          foreach entry [dict get $bins "$i $j"] {
            lassign $entry other box
            if {$other eq $name || ![boxes_touch $box [list $x0 $y0 $x1 $y1]]} {
              continue
            }
            lassign $box wx0 wy0 wx1 wy1
            if {$x0 >= $wx0 && $y0 >= $wy0 && $x1 <= $wx1 && $y1 <= $wy1} {
              dict set inside $other 1
            } else {
              dict set touched $other 1
            }
          }
        }
      }
      set own_touch 0
      foreach window $own {
        if {[boxes_touch $window [list $x0 $y0 $x1 $y1]]} {
          set own_touch 1
        }
      }
      lappend lines [format "%s %s (%.3f %.3f) (%.3f %.3f) nearest %s at %.3f um, own window %s, inside {%s}, touches {%s}" \
        $name $layer [expr {double($x0) / $dbu}] [expr {double($y0) / $dbu}] [expr {double($x1) / $dbu}] \
        [expr {double($y1) / $dbu}] $nearest [expr {double($distance) / $dbu}] \
        [expr {$own_touch ? "partly" : "no"}] [join [dict keys $inside]] [join [dict keys $touched]]]
    }
  }
  return $lines
}

# PROBE
# Routes the trunk nets of PROBE_ODB group by group and writes PROBE_OUT/trunks.odb for the yield-rules script.
# Every other net gives up its pins, and their ports leave the database, so the result is for counting only.
# TRUNK_ROUTE_REDO names a file whose lines each begin with a trunk net: those nets are ripped up in
# TRUNK_ROUTE_INPUT (a trunks.odb of an earlier probe) and routed again, the rest held, with no net in a group
# that has a window inside the guides of another (grown by 1 um). TRUNK_ROUTE_GAP (um) cuts touching windows of
# a net apart (see pin_windows).
# Each group routes in an OpenROAD process of its own, because the router keeps its view of the design from
# one detailed_route to the next in a session: a second call misses the ports and obstructions changed since
# the first (DRT-0104 on a port made again).
proc setting {name default} {
  return [expr {[info exists ::env($name)] && $::env($name) ne "" ? $::env($name) : $default}]
}
set stage [setting TRUNK_ROUTE_STAGE driver]
set script [info script]
set out $::env(PROBE_OUT)
set iterations [setting TRUNK_ROUTE_ITERATIONS 16]
set redo [setting TRUNK_ROUTE_REDO ""]
set gap_um [setting TRUNK_ROUTE_GAP 0]

proc read_lines {file_name} {
  set file [open $file_name]
  set lines [split [string trim [read $file]] "\n"]
  close $file
  return $lines
}

proc write_lines {file_name lines} {
  set file [open $file_name w]
  puts $file [join $lines "\n"]
  close $file
}

proc group_windows {block names gap_um} {
  lassign [pin_access_reach [[$block getDataBase] getTech]] reach_x reach_y
  set gap [expr {round($gap_um * [$block getDbUnitsPerMicron])}]
  set windows {}
  foreach name $names {
    dict set windows $name [pin_windows [$block findNet $name] $reach_x $reach_y $gap]
  }
  return $windows
}

switch -- $stage {
  driver {
    file mkdir $out
    proc run_stage {script out tag stage {group ""}} {
      set ::env(TRUNK_ROUTE_STAGE) $stage
      set ::env(TRUNK_ROUTE_GROUP) $group
      exec /usr/bin/time -o $out/$tag.time -f "%e %M" {*}$::env(OPENROAD_CMD) -no_splash $script \
        >@ stdout 2>@ stderr
      set file [open $out/$tag.time]
      lassign [split [string trim [read $file]]] seconds kilobytes
      close $file
      return [list [expr {round($seconds)}] [expr {$kilobytes / 1024}]]
    }
    run_stage $script $out scope scope
    set groups [read_lines $out/groups.txt]
    set summary {}
    for {set k 0} {$k < [llength $groups]} {incr k} {
      lassign [run_stage $script $out group$k group $k] seconds megabytes
      lappend summary "Group $k: [lindex [read_lines $out/group$k.txt] 0], process $seconds s, peak $megabytes MB."
      file delete $out/[expr {$k == 0 ? "scope" : "group[expr {$k - 1}]"}].odb
    }
    file rename -force $out/group[expr {[llength $groups] - 1}].odb $out/routed.odb
    run_stage $script $out report report
    foreach line $summary {
      utl::info FLW 1040 $line
    }
  }

  scope {
    if {$redo eq ""} {
      read_db $::env(PROBE_ODB)
    } else {
      read_db $::env(TRUNK_ROUTE_INPUT)
    }
    set block [ord::get_db_block]
    set trunks [trunk_nets $block]
    set names {}
    set is_trunk {}
    foreach net $trunks {
      lappend names [$net getName]
      dict set is_trunk [$net getName] 1
    }
    write_lines $out/trunks.txt $names

    # Nets to route
    if {$redo eq ""} {
      set route $names
    } else {
      set route {}
      foreach line [read_lines $redo] {
        set name [lindex [split $line " "] 0]
        if {![dict exists $is_trunk $name]} {
          utl::error FLW 1044 "$name in $redo is not a trunk net."
        }
        if {$name ni $route} {
          lappend route $name
        }
      }
      foreach name $route {
        set net [$block findNet $name]
        odb::dbWire_destroy [$net getWire]
        $net setWireType NONE
      }
    }
    set windows [group_windows $block $route $gap_um]
    set dbu [$block getDbUnitsPerMicron]
    set areas {}
    if {$redo ne ""} {
      foreach name $route {
        set boxes {}
        foreach guide [[$block findNet $name] getGuides] {
          set box [$guide getBox]
          lappend boxes [list [expr {[$box xMin] - $dbu}] [expr {[$box yMin] - $dbu}] [expr {[$box xMax] + $dbu}] \
            [expr {[$box yMax] + $dbu}]]
        }
        dict set areas $name $boxes
      }
    }
    set groups [window_groups $windows [expr {2 * $dbu}] $areas]
    set sizes {}
    foreach group $groups {
      lappend sizes [llength $group]
    }
    utl::info FLW 1041 "[llength $route] of [llength $trunks] trunk nets to route in [llength $groups] groups of\
      [join $sizes {, }] nets."
    write_lines $out/groups.txt $groups

    # Other nets
    set file [open $out/connections.txt w]
    foreach net [$block getNets] {
      if {[$net getSigType] in {POWER GROUND} || [dict exists $is_trunk [$net getName]]} {
        continue
      }
      foreach iterm [$net getITerms] {
        puts $file [list [[$iterm getInst] getName] [[$iterm getMTerm] getName] [$net getName]]
        $iterm disconnect
      }
      foreach bterm [$net getBTerms] {
        odb::dbBTerm_destroy $bterm
      }
      $net clearGuides
    }
    close $file
    write_db $out/scope.odb
  }

  group {
    set k $::env(TRUNK_ROUTE_GROUP)
    read_db $out/[expr {$k == 0 ? "scope" : "group[expr {$k - 1}]"}].odb
    set block [ord::get_db_block]
    set groups [read_lines $out/groups.txt]
    set nets {}
    foreach name [lindex $groups $k] {
      lappend nets [$block findNet $name]
    }
    set windows [group_windows $block [lindex $groups $k] $gap_um]

    set waiting {}
    foreach name [concat {*}[lrange $groups $k end]] {
      dict set waiting $name 1
    }
    set held {}
    foreach name [read_lines $out/trunks.txt] {
      if {![dict exists $waiting $name]} {
        lappend held [$block findNet $name]
      }
    }
    set before {}
    foreach net $held {
      dict set before [$net getName] [wiring_shapes $net]
    }
    set detached {}
    foreach name [concat {*}[lrange $groups [expr {$k + 1}] end]] {
      dict set detached $name [detach_net [$block findNet $name]]
    }

    lassign [route_group $block $nets $windows $iterations $out/group$k.drc] seconds rects
    set violations [violation_count $out/group$k.drc]

    # Held nets must come through exactly as they were.
    set moved 0
    set not_fixed 0
    foreach net $held {
      if {[wiring_shapes $net] ne [dict get $before [$net getName]]} {
        incr moved
      }
      if {[$net getWireType] ne "FIXED" || [first_wire_type $net] ne "FIXED"} {
        incr not_fixed
      }
    }
    dict for {name record} $detached {
      attach_net [$block findNet $name] $record
    }
    set result "[llength $nets] nets, $rects closed rectangles per layer, route $seconds s, $violations violations,\
      held nets changed $moved of [llength $held], not FIXED $not_fixed"
    utl::info FLW 1042 "Group $k: $result."
    write_lines $out/group$k.txt [list $result]
    write_db $out/group$k.odb
  }

  report {
    read_db $out/routed.odb
    set block [ord::get_db_block]
    foreach line [read_lines $out/connections.txt] {
      lassign $line inst_name term_name net_name
      [[$block findInst $inst_name] findITerm $term_name] connect [$block findNet $net_name]
    }
    set names [read_lines $out/trunks.txt]
    set trunks {}
    foreach name $names {
      lappend trunks [$block findNet $name]
    }
    set dbu [$block getDbUnitsPerMicron]
    set lines [remaining_wires $block $trunks [group_windows $block $names 0] [expr {2 * $dbu}]]
    write_lines $out/remaining.txt $lines
    utl::info FLW 1043 "[llength $lines] trunk wires below M6 outside their own windows (remaining.txt)."
    write_db $out/trunks.odb
    file delete $out/routed.odb
  }
}
