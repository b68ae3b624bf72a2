# SCAN CHAINS IN CLOCK-TREE ORDER
# Sourced after the clock tree is built and before timing repair. The chains were stitched by location after
# global placement. A scan link between two registers on different leaf clock nets sees the skew between them
# and the derates of both clock paths below their common point, so almost every link needed a hold buffer. Each
# chain keeps its registers, its first and last register and its length, and the registers between are
# reordered so that neighbours share a leaf clock net wherever they can: the leaf nets are visited one after
# the other, each nearest to the last, and the registers of a leaf net nearest first. The ends stay, so the
# buffered paths from scan_in and to scan_out are kept, along with any functional load on them.
source $::env(MSE_PROJECT_DIR)/flow/scan_common.tcl
set block [ord::get_db_block]
scan_classify $block

# The loads that a net reaches through buffers alone: pairs of the load on the net itself (an ITerm or a
# BTerm) and the SI pin or scan_out port behind it. Buffers passed on the way are gathered in ::scan_buffers.
proc scan_reach {net} {
  set found {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT" && [string match scan_out* [$bterm getName]]} {
      lappend found [list $bterm $bterm]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
      lappend found [list $iterm $iterm]
    } elseif {[regexp {^(BUF|HB)} $master]} {
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL"} {
        foreach pair [scan_reach $output] {
          dict set ::scan_buffers $inst 1
          lappend found [list $iterm [lindex $pair 1]]
        }
      }
    }
  }
  return $found
}

proc scan_target {pairs what} {
  if {[llength $pairs] != 1} {
    utl::error FLW 971 "$what reaches [llength $pairs] scan inputs or outputs, not one."
  }
  return [lindex $pairs 0]
}

proc scan_location {inst} {
  return [$inst getLocation]
}

proc scan_distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# Nearest first from a point: returns the registers in order.
proc scan_nearest_order {insts from} {
  set order {}
  set left $insts
  while {[llength $left] > 0} {
    set best 0
    set best_distance ""
    set i 0
    foreach inst $left {
      set d [scan_distance $from [scan_location $inst]]
      if {$best_distance eq "" || $d < $best_distance} {
        set best $i
        set best_distance $d
      }
      incr i
    }
    set inst [lindex $left $best]
    set left [lreplace $left $best $best]
    lappend order $inst
    set from [scan_location $inst]
  }
  return $order
}

proc scan_clock_net_of {inst} {
  return [[$inst findITerm CLK] getNet]
}

proc scan_reorder_chain {chain from} {
  set groups {}
  foreach inst $chain {
    dict lappend groups [scan_clock_net_of $inst] $inst
  }
  set centers {}
  dict for {net insts} $groups {
    set x 0.0
    set y 0.0
    foreach inst $insts {
      lassign [scan_location $inst] ix iy
      set x [expr {$x + $ix}]
      set y [expr {$y + $iy}]
    }
    dict set centers $net [list [expr {$x / [llength $insts]}] [expr {$y / [llength $insts]}]]
  }
  set order {}
  while {[dict size $groups] > 0} {
    set best ""
    dict for {net center} $centers {
      set d [scan_distance $from $center]
      if {$best eq "" || $d < $best_distance} {
        set best $net
        set best_distance $d
      }
    }
    set part [scan_nearest_order [dict get $groups $best] $from]
    set order [concat $order $part]
    set from [scan_location [lindex $part end]]
    dict unset groups $best
    dict unset centers $best
  }
  return $order
}

# TRACE, REORDER AND STITCH
set ::scan_buffers {}
set report {}
set total_links 0
set shared_links 0
set old_shared_links 0
for {set index 0} {$index < 16} {incr index} {
  set port [$block findBTerm "scan_in\[$index\]"]
  lassign [scan_target [scan_reach [$port getNet]] "scan_in\[$index\]"] attach target
  set head_net [$target getNet]
  set chain {}
  while {1} {
    if {[string match *dbBTerm* $target]} {
      if {[$target getName] ne "scan_out\[$index\]"} {
        utl::error FLW 972 "Scan chain $index ends on [$target getName]."
      }
      set tail_port $target
      break
    }
    set inst [$target getInst]
    lappend chain $inst
    if {[llength $chain] > $::scan_total} {
      utl::error FLW 973 "Scan chain $index does not end."
    }
    lassign [scan_target [scan_reach [[$inst findITerm QN] getNet]] [$inst getName]/QN] attach target
  }
  for {set i 1} {$i < [llength $chain]} {incr i} {
    if {[scan_clock_net_of [lindex $chain $i]] eq [scan_clock_net_of [lindex $chain [expr {$i - 1}]]]} {
      incr old_shared_links
    }
  }

  set order $chain
  if {[llength $chain] > 2} {
    set middle [scan_reorder_chain [lrange $chain 1 end-1] [scan_location [lindex $chain 0]]]
    set order [concat [list [lindex $chain 0]] $middle [list [lindex $chain end]]]
  }

  set previous $head_net
  foreach inst $order {
    set scan_input [$inst findITerm SI]
    $scan_input disconnect
    $scan_input connect $previous
    set previous [[$inst findITerm QN] getNet]
  }
  if {[lindex $order end] ne [lindex $chain end] || [$tail_port getNet] eq "NULL"} {
    utl::error FLW 976 "Scan chain $index lost its last register."
  }

  set shared 0
  set leaf_nets {}
  for {set i 0} {$i < [llength $order]} {incr i} {
    dict set leaf_nets [scan_clock_net_of [lindex $order $i]] 1
    if {$i > 0 && [scan_clock_net_of [lindex $order $i]] eq [scan_clock_net_of [lindex $order [expr {$i - 1}]]]} {
      incr shared
    }
  }
  incr total_links [expr {[llength $order] - 1}]
  incr shared_links $shared
  set clock [dict get $::scan_domain_of [lindex $order 0]]
  utl::info FLW 974 "Scan chain $index: [llength $order] registers of $clock on [dict size $leaf_nets] leaf nets,\
    $shared of [expr {[llength $order] - 1}] links within a leaf net."
  lappend report [format "chain %2d  %-10s %5d registers  %4d leaf nets  first %s  last %s" $index $clock \
    [llength $order] [dict size $leaf_nets] [[lindex $order 0] getName] [[lindex $order end] getName]]
}

# Buffers that served only the old links now drive nothing.
set removed 0
set changed 1
while {$changed} {
  set changed 0
  foreach inst [dict keys $::scan_buffers] {
    set output [[$inst findITerm Y] getNet]
    set loads 0
    if {$output ne "NULL"} {
      set loads [llength [$output getBTerms]]
      foreach iterm [$output getITerms] {
        if {[$iterm isInputSignal]} {
          incr loads
        }
      }
    }
    if {$loads == 0} {
      dict unset ::scan_buffers $inst
      odb::dbInst_destroy $inst
      if {$output ne "NULL" && [llength [$output getITerms]] == 0} {
        odb::dbNet_destroy $output
      }
      incr removed
      set changed 1
    }
  }
}

utl::info FLW 975 "Reordered the scan chains: $shared_links of $total_links links within a leaf clock net\
  ($old_shared_links before), $removed buffers of the old links removed."
set channel [open $::env(REPORTS_DIR)/scan_chains.rpt w]
puts $channel "# Scan chains after the clock tree, written by flow/scan_reorder.tcl"
puts $channel [join $report \n]
close $channel
