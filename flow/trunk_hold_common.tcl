# TRUNK NETS
# The same trace as the CLOCK TRUNKS part of scripts/yield_rules.tcl, copied because that script runs from top
# to bottom and exits: from the clock ports through buffers, inverters and clock gates. A net that drives one
# of those is a trunk net. A buffer that drives no net is a dummy load of a leaf net, not a tree cell.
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

proc trace_trunks {block} {
  set trunks {}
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
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getIoType] ne "INPUT"} {
        continue
      }
      set inst [$iterm getInst]
      if {![tree_cell $inst]} {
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
  return $trunks
}

# WIRE SHAPES
# One line per segment, via and patch of a net's wire, sorted, for comparing a net's wiring between stages.
# Lines are written as Tcl lists, because net names hold escaped brackets and slashes.
proc wire_shape_lines {net} {
  set lines {}
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return $lines
  }
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        set name [expr {$via eq "NULL" ? [[$shape getVia] getName] : [$via getName]}]
      } else {
        set name [[$shape getTechLayer] getName]
      }
      lappend lines [list $name [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
    }
  }
  return [lsort $lines]
}

proc write_trunk_shapes {trunks file_name} {
  set channel [open $file_name w]
  dict for {name net} $trunks {
    foreach line [wire_shape_lines $net] {
      puts $channel [list $name {*}$line]
    }
  }
  close $channel
}

# Reads a file of write_trunk_shapes into a dict of net name to its sorted lines.
proc read_trunk_shapes {file_name} {
  set shapes {}
  set channel [open $file_name]
  while {[gets $channel line] >= 0} {
    dict lappend shapes [lindex $line 0] [lrange $line 1 end]
  }
  close $channel
  return $shapes
}

# Compares two shape dicts: nets that differ, shapes only in the first, shapes only in the second.
proc compare_shapes {before after} {
  set nets_changed {}
  set removed 0
  set added 0
  foreach name [lsort -unique [concat [dict keys $before] [dict keys $after]]] {
    set old [expr {[dict exists $before $name] ? [dict get $before $name] : {}}]
    set new [expr {[dict exists $after $name] ? [dict get $after $name] : {}}]
    if {$old eq $new} {
      continue
    }
    lappend nets_changed $name
    set counts {}
    foreach line $old {
      dict incr counts $line 1
    }
    foreach line $new {
      dict incr counts $line -1
    }
    dict for {line count} $counts {
      if {$count > 0} {
        incr removed $count
      } elseif {$count < 0} {
        incr added [expr {-$count}]
      }
    }
  }
  return [list $nets_changed $removed $added]
}

# WIRE TYPE
# The detailed router takes a net as fixed from the wire type of its wire's first path, and the type is
# encoded in each path's opcode, so dbNet setWireType alone does not reach it. The wire is decoded, destroyed
# and encoded again with every path of the given type. The raw opcodes and data are then compared with the
# old ones: only the type bits of path opcodes may change.
proc set_wire_type {net type} {
  set wire [$net getWire]
  set old_ops {}
  set old_data {}
  for {set i 0} {$i < [$wire length]} {incr i} {
    lappend old_ops [$wire getOpcode $i]
    lappend old_data [$wire getData $i]
  }
  set steps {}
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  while {1} {
    set op [$decoder next]
    switch -- $op {
      0 {lappend steps [list path [$decoder getLayer]]}
      4 {lappend steps [list point {*}[$decoder getPoint]]}
      5 {lappend steps [list point_ext {*}[$decoder getPoint_ext]]}
      6 {lappend steps [list via [$decoder getVia]]}
      7 {lappend steps [list tech_via [$decoder getTechVia]]}
      8 {
        # getRect has no Tcl binding for its outputs; the four offsets are the data of this opcode and the
        # three after it.
        set index [$decoder getJunctionId]
        lappend steps [list rect {*}[lmap i {0 1 2 3} {$wire getData [expr {$index + $i}]}]]
      }
      9 {lappend steps [list iterm [$decoder getITerm]]}
      10 {lappend steps [list bterm [$decoder getBTerm]]}
      12 {break}
      default {
        utl::error FLW 1030 "Net [$net getName]: wire opcode $op is not handled."
      }
    }
  }
  odb::dbWire_destroy $wire
  set wire [odb::dbWire_create $net]
  set encoder [odb::dbWireEncoder]
  $encoder begin $wire
  foreach step $steps {
    set args [lrange $step 1 end]
    switch -- [lindex $step 0] {
      path {$encoder newPath {*}$args $type}
      point {$encoder addPoint {*}$args}
      point_ext {$encoder addPoint {*}$args}
      via {$encoder addVia {*}$args}
      tech_via {$encoder addTechVia {*}$args}
      rect {$encoder addRect {*}$args}
      iterm {$encoder addITerm {*}$args}
      bterm {$encoder addBTerm {*}$args}
    }
  }
  $encoder end
  $net setWireType $type

  # Opcodes: bits 0-4 the operation, bits 5-7 the wire type on paths (0 PATH, 1 SHORT, 2 JUNCTION, 13 VWIRE).
  set type_bits [dict get {FIXED 0x40 ROUTED 0x60} $type]
  set wire [$net getWire]
  if {[$wire length] != [llength $old_ops]} {
    return "length [$wire length], was [llength $old_ops]"
  }
  for {set i 0} {$i < [$wire length]} {incr i} {
    set old [lindex $old_ops $i]
    set new [$wire getOpcode $i]
    if {($old & 0x1f) in {0 1 2 13}} {
      set old [expr {($old & 0x1f) | $type_bits}]
    }
    if {$new != $old || [$wire getData $i] != [lindex $old_data $i]} {
      return "opcode $i: [$wire getOpcode $i] [$wire getData $i], was [lindex $old_ops $i] [lindex $old_data $i]"
    }
  }
  return ""
}

# Path types of a wire as a dict of type to count.
proc path_types {net} {
  set types {}
  set decoder [odb::dbWireDecoder]
  $decoder begin [$net getWire]
  while {[set op [$decoder next]] != 12} {
    if {$op in {0 1 2 3}} {
      dict incr types [$decoder getWireType]
    }
  }
  return $types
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
  set channel [open $file_name w]
  puts $channel [join [lsort $lines] \n]
  close $channel
  return [llength $lines]
}

proc memory_peak {} {
  set channel [open /proc/self/status]
  set status [read $channel]
  close $channel
  regexp {VmHWM:\s+(\d+)} $status -> peak
  return [format "%.1f GB" [expr {$peak / 1048576.0}]]
}
