# TRUNK NETS
# Global routing keeps a clock net on the clock layers (M6 and M7) only while it clocks no register or SRAM,
# which makes it part of the trunk above the leaf buffers. A clock gate's pins count as trunk.
proc trunk_nets {} {
  set trunk {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set leaf 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
        if {[get_property $pin is_register_clock]} {
          set leaf 1
          break
        }
      }
    }
    if {!$leaf} {
      lappend trunk $net
    }
  }
  return $trunk
}

# TWO-MEANS PARTITION
# Points {x y} in two groups by Manhattan distance, seeded with the two points farthest apart along the axis
# (0 for x, 1 for y). Returns the group of each point (0 or 1) and the two groups' centres.
proc two_means {points axis} {
  set coordinates [lmap point $points { lindex $point $axis }]
  set seeds [list [lindex $points [lsearch -exact $coordinates [tcl::mathfunc::min {*}$coordinates]]] \
                  [lindex $points [lsearch -exact $coordinates [tcl::mathfunc::max {*}$coordinates]]]]
  for {set round 0} {$round < 20} {incr round} {
    set sides {}
    set sums {{0 0 0} {0 0 0}}
    foreach point $points {
      set distances [lmap seed $seeds {
        expr {abs([lindex $point 0] - [lindex $seed 0]) + abs([lindex $point 1] - [lindex $seed 1])}
      }]
      set side [expr {[lindex $distances 1] < [lindex $distances 0] ? 1 : 0}]
      lappend sides $side
      lassign [lindex $sums $side] sum_x sum_y count
      lset sums $side [list [expr {$sum_x + [lindex $point 0]}] [expr {$sum_y + [lindex $point 1]}] [incr count]]
    }
    set moved {}
    foreach sum $sums {
      lassign $sum sum_x sum_y count
      lappend moved [list [expr {$sum_x / max($count, 1)}] [expr {$sum_y / max($count, 1)}]]
    }
    if {$moved eq $seeds} {
      break
    }
    set seeds $moved
  }
  return [list $sides $seeds]
}

# NET SPLIT
# A copy of the driver, fed from the driver's own input net, takes the given loads onto a new clock net named
# after the old one. Returns the copy and the new net.
proc split_net {driver net loads} {
  set block [ord::get_db_block]
  set buffer [odb::dbInst_create $block [$driver getMaster] [$driver getName]_split]
  set half [odb::dbNet_create $block [$net getName]_split]
  $half setSigType CLOCK
  [$buffer findITerm A] connect [[$driver findITerm A] getNet]
  [$buffer findITerm Y] connect $half
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $half
  }
  return [list $buffer $half]
}

# CONSTRAINTS ON THE BUILT TREE
# The port budgets count from the register nearest the mean clock arrival, which the SDC picks when it is
# read, so it is read again after every change to the tree. Its arrival procedure propagates the clocks. The
# SDC runs in the caller's frame, since the ECO uses its port lists and reference words.
proc read_flow_sdc {} {
  set ::clock_tree_built 1
  uplevel 1 [list source $::env(MSE_FLOW_SDC)]
}
