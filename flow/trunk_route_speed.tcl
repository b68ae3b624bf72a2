# The group procedures come from trunk_route.tcl. Its probe runs on source unless the stage names none of
# its own, so the stage is set to one it does not have.
set ::env(TRUNK_ROUTE_STAGE) procedures
source [file join [file dirname [file normalize [info script]]] trunk_route.tcl]

set hold [setting TRUNK_SPEED_HOLD fixed]
set group_index [setting TRUNK_SPEED_GROUP 10]
set groups_dir [setting TRUNK_SPEED_GROUPS [file dirname $::env(PROBE_ODB)]]
file mkdir $out

# WIRING TYPE
# As hold_wiring in trunk_route.tcl, with the wire type as an argument.
proc encode_wiring {net type} {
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
        utl::error FLW 1061 "Net [$net getName]: wiring opcode $opcode is not handled."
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
          $encoder newPath $layer $type
        } else {
          $encoder newPath $layer $type $rule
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
  $net setWireType $type
  return 1
}

# WIRING AS OBSTRUCTIONS
# A wire gives one box on its layer, a via one box on each of its metal and cut layers.
proc wiring_obstructions {block net} {
  set wire [$net getWire]
  set obstructions {}
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {![$shape isVia]} {
        lappend obstructions [odb::dbObstruction_create $block [$shape getTechLayer] [$shape xMin] [$shape yMin] \
          [$shape xMax] [$shape yMax]]
        continue
      }
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      set point [$path_shape cget -point]
      set x [$point getX]
      set y [$point getY]
      foreach box [$via getBoxes] {
        lappend obstructions [odb::dbObstruction_create $block [$box getTechLayer] [expr {$x + [$box xMin]}] \
          [expr {$y + [$box yMin]}] [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
      }
    }
  }
  return $obstructions
}

proc shapes_by_layer {nets} {
  set counts {}
  foreach net $nets {
    foreach shape [wiring_shapes $net] {
      dict incr counts "[lindex $shape 0] [lindex $shape 5]"
    }
  }
  set lines {}
  foreach key [lsort [dict keys $counts]] {
    lappend lines "$key [dict get $counts $key]"
  }
  return $lines
}

# DESIGN RULE CHECK
# The router's checker on the group's area grown by 2 um, in a process of its own, on a database written below
# or on the group probe's own.
if {$hold eq "check"} {
  read_db $::env(PROBE_ODB)
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set names [lindex [read_lines $groups_dir/groups.txt] $group_index]
  set area {}
  foreach name $names {
    set net [$block findNet $name]
    set boxes {}
    foreach iterm [$net getITerms] {
      set box [$iterm getBBox]
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    foreach shape [wiring_shapes $net] {
      lappend boxes [lrange $shape 1 4]
    }
    foreach box $boxes {
      if {$area eq ""} {
        set area $box
      }
      lassign $area x0 y0 x1 y1
      lassign $box bx0 by0 bx1 by1
      set area [list [expr {min($x0, $bx0)}] [expr {min($y0, $by0)}] [expr {max($x1, $bx1)}] [expr {max($y1, $by1)}]]
    }
  }
  lassign $area x0 y0 x1 y1
  set area [list [expr {$x0 - 2 * $dbu}] [expr {$y0 - 2 * $dbu}] [expr {$x1 + 2 * $dbu}] [expr {$y1 + 2 * $dbu}]]
  set report $out/check$group_index.rpt
  drt::check_drc -box $area -output_file $report
  set in_group {}
  foreach name $names {
    dict set in_group $name 1
  }
  set counts {}
  set file [open $report]
  set type ""
  while {[gets $file line] >= 0} {
    if {[regexp {^\s*violation type: (.*)$} $line - type]} {
      continue
    }
    if {![regexp {srcs: (.*)$} $line - sources]} {
      continue
    }
    set kind other
    foreach source [split $sources " "] {
      if {[regexp {^net:(.*)$} $source - name] && [dict exists $in_group $name]} {
        set kind group
      }
    }
    dict incr counts "$type ($kind)"
  }
  close $file
  set lines [list "area $area"]
  dict for {key count} $counts {
    lappend lines "$key $count"
  }
  write_lines $out/check$group_index.txt $lines
  utl::info FLW 1066 "Group $group_index check: [join $lines {, }]."
  exit
}

# SCOPE
read_db $::env(PROBE_ODB)
set block [ord::get_db_block]
set groups [read_lines $groups_dir/groups.txt]
set names [lindex $groups $group_index]
set trunk_names {}
foreach net [trunk_nets $block] {
  lappend trunk_names [$net getName]
}
set in_group {}
foreach name $names {
  dict set in_group $name 1
}

# Every other net gives up its pins again, since the report stage of the group probe put them back.
set is_trunk {}
foreach name $trunk_names {
  dict set is_trunk $name 1
}
set freed 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [dict exists $is_trunk [$net getName]]} {
    continue
  }
  foreach iterm [$net getITerms] {
    $iterm disconnect
    incr freed
  }
  foreach bterm [$net getBTerms] {
    odb::dbBTerm_destroy $bterm
  }
  $net clearGuides
}
utl::info FLW 1062 "$freed pins of other nets disconnected."

# The group's wiring in the input is the group probe's, held FIXED, and is kept for comparison.
set all_windows [group_windows $block $trunk_names 0]
set dbu [$block getDbUnitsPerMicron]
set nets {}
foreach name $names {
  lappend nets [$block findNet $name]
}
set original {}
foreach net $nets {
  foreach shape [wiring_shapes $net] {
    lappend original "[$net getName] $shape"
  }
}
write_lines $out/group$group_index.original [lsort $original]
set original_remaining [llength [remaining_wires $block $nets $all_windows [expr {2 * $dbu}]]]

foreach net $nets {
  odb::dbWire_destroy [$net getWire]
  $net setWireType NONE
}
set held {}
set before {}
foreach name $trunk_names {
  if {![dict exists $in_group $name]} {
    set net [$block findNet $name]
    lappend held $net
    dict set before $name [wiring_shapes $net]
  }
}

# HOLD
set held_obstructions {}
set parked {}
set detached {}
switch -- $hold {
  fixed {
  }
  obstruction {
    foreach net $held {
      lappend held_obstructions {*}[wiring_obstructions $block $net]
      set wire [$net getWire]
      $wire detach
      dict set parked [$net getName] $wire
      dict set detached [$net getName] [detach_net $net]
    }
  }
  routed {
    foreach net $held {
      encode_wiring $net ROUTED
      dict set detached [$net getName] [detach_net $net]
    }
  }
  pinless {
    foreach net $held {
      dict set detached [$net getName] [detach_net $net]
    }
  }
  near {
    # A held net with a shape within 2 um of the group's guides stays FIXED wiring with its pins, so that the
    # router checks every rule against it. Every other held net becomes obstructions.
    set reach [expr {2 * [$block getDbUnitsPerMicron]}]
    set areas {}
    foreach net $nets {
      foreach guide [$net getGuides] {
        set box [$guide getBox]
        lappend areas [list [expr {[$box xMin] - $reach}] [expr {[$box yMin] - $reach}] \
          [expr {[$box xMax] + $reach}] [expr {[$box yMax] + $reach}]]
      }
    }
    set near_count 0
    foreach net $held {
      set near 0
      foreach shape [dict get $before [$net getName]] {
        foreach area $areas {
          if {[boxes_touch $area [lrange $shape 1 4]]} {
            set near 1
            break
          }
        }
        if {$near} {
          break
        }
      }
      if {$near} {
        incr near_count
        continue
      }
      lappend held_obstructions {*}[wiring_obstructions $block $net]
      set wire [$net getWire]
      $wire detach
      dict set parked [$net getName] $wire
      dict set detached [$net getName] [detach_net $net]
    }
    utl::info FLW 1067 "$near_count held nets near the group stay FIXED wiring."
  }
  default {
    utl::error FLW 1063 "Unknown hold method $hold."
  }
}
utl::info FLW 1064 "Group $group_index ([llength $nets] nets), [llength $held] held as $hold,\
  [llength $held_obstructions] obstructions."

# ROUTE
set windows [group_windows $block $names $gap_um]
set open {}
foreach net $nets {
  lappend open {*}[dict get $windows [$net getName]]
}
set die [$block getDieArea]
set rects [closed_rects [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] $open]
set obstructions [close_layers $block {M2 M3 M4 M5} $rects]

set report $out/group$group_index.drc
set start [clock seconds]
detailed_route -droute_end_iter $iterations -verbose 1 -output_drc $report
set seconds [expr {[clock seconds] - $start}]
set violations [violation_count $report]

foreach obstruction [concat $obstructions $held_obstructions] {
  odb::dbObstruction_destroy $obstruction
}

# RESTORE
set lost 0
dict for {name record} $detached {
  set net [$block findNet $name]
  if {[dict exists $parked $name]} {
    if {[$net getWire] ne "NULL"} {
      incr lost
      odb::dbWire_destroy [$net getWire]
    }
    [dict get $parked $name] attach $net
  }
  attach_net $net $record
}
set moved 0
set not_fixed 0
foreach net $held {
  if {[wiring_shapes $net] ne [dict get $before [$net getName]]} {
    incr moved
  }
  if {$hold eq "routed"} {
    encode_wiring $net FIXED
  }
  if {[$net getWireType] ne "FIXED" || [first_wire_type $net] ne "FIXED"} {
    incr not_fixed
  }
}

# GROUP WIRING
set remaining [remaining_wires $block $nets $all_windows [expr {2 * $dbu}]]
set unrouted 0
foreach net $nets {
  if {[$net getWire] eq "NULL"} {
    incr unrouted
  }
}
set shapes {}
foreach net $nets {
  foreach shape [wiring_shapes $net] {
    lappend shapes "[$net getName] $shape"
  }
}
set shapes [lsort $shapes]
write_lines $out/group$group_index.shapes $shapes
set same [expr {$shapes eq [lsort $original] ? "same as" : "differs from"}]
write_lines $out/group$group_index.layers [shapes_by_layer $nets]
write_lines $out/group$group_index.remaining $remaining

set result "hold $hold, [llength $nets] nets, route $seconds s, $violations violations, [llength $remaining] wires\
  below M6 outside own windows ($original_remaining in the input), wiring $same the input's, unrouted $unrouted, held nets changed $moved of [llength $held], not FIXED\
  $not_fixed, wiring attached by the router to parked nets $lost"
utl::info FLW 1065 "Group $group_index: $result."
write_lines $out/group$group_index.txt [list $result]
write_db $out/group$group_index.odb
