set block [ord::get_db_block]
source $::env(MSE_PROJECT_DIR)/flow/clock_nets.tcl

# WIDE LEAF NETS SPLIT
# The builder's clusters may join registers that lie in two groups with nothing between. On r7 the 30 registers
# of clknet_leaf_126_core_clk_regs stood in groups 50 um apart (7 at x 183 to 192 um, 23 at x 234 to 252 um),
# and its buffer, moved to the middle of their bounding box below, drove a 69 x 24 um net whose far pins saw
# 93 ps of slew at the typical corner, over the 60 ps allowed; the next widest net read 52 ps. A leaf net
# whose registers span more than 60 um (half perimeter of their bounding box) is cut in two by a two-means
# partition of the register locations, seeded with the two registers farthest apart along the longer side, and
# the second half gets a copy of the leaf buffer fed from the same parent net. Both buffers then move to the
# middle of their halves below.
proc leaf_registers {net} {
  set registers {}
  set driver ""
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal]} {
      set driver $inst
      continue
    }
    set master [$inst getMaster]
    if {[regexp {^(INV|BUF)} [$master getName]] && [[$inst findITerm Y] getNet] eq "NULL"} {
      # The builder's dummy loads drive nothing and stay where they are.
      continue
    }
    if {![$master isSequential] || [$master isBlock] || [string match ICG* [$master getName]]} {
      return {}
    }
    lappend registers $iterm
  }
  if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
    return {}
  }
  return [list $driver $registers]
}

proc iterm_center {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

set dbu [$block getDbUnitsPerMicron]
set split 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set found [leaf_registers $net]
  if {$found eq "" || [llength [lindex $found 1]] < 2} {
    continue
  }
  lassign $found driver registers
  set points [lmap iterm $registers { iterm_center $iterm }]
  set xs [lmap point $points { lindex $point 0 }]
  set ys [lmap point $points { lindex $point 1 }]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {$width + $height <= 60 * $dbu} {
    continue
  }
  set axis [expr {$width >= $height ? 0 : 1}]
  lassign [two_means $points $axis] sides seeds
  set second [lsearch -all -exact $sides 1]
  if {[llength $second] == 0 || [llength $second] == [llength $points]} {
    continue
  }
  set index [incr split]
  lassign [split_net $driver $net [lmap i $second { lindex $registers $i }]] buffer half
  lassign [lindex $seeds 1] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  utl::info FLW 968 [format "Split %s (%.1f x %.1f um): %d of %d registers onto %s." [$net getName] \
    [expr {double($width) / $dbu}] [expr {double($height) / $dbu}] [llength $second] [llength $registers] [$half getName]]
}
utl::info FLW 969 "Split $split wide leaf clock nets."

# LEAF BUFFERS TO THEIR REGISTERS
# The builder places the buffers of a gated clock's subtree at the branch points of its H-tree, which left
# leaf buffers of the history banks' gated clocks up to 68 um from the registers that they drive (r6), and
# their clock pins at up to 68 ps of slew at the typical corner (r4), over the 60 ps allowed. A buffer that
# drives only flip-flops (and the builder's dummy loads) and stands more than 10 um from the middle of their bounding box moves there; its
# input wire then carries the distance at the parent buffer's drive. Detailed placement legalizes it below.
set dbu [$block getDbUnitsPerMicron]
set relocated 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver ""
  set xs {}
  set ys {}
  set leaf 1
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal]} {
      set driver $inst
      continue
    }
    set master [$inst getMaster]
    if {[regexp {^(INV|BUF)} [$master getName]] && [[$inst findITerm Y] getNet] eq "NULL"} {
      # The builder's dummy loads drive nothing and stay where they are.
      continue
    }
    if {![$master isSequential] || [$master isBlock] || [string match ICG* [$master getName]]} {
      set leaf 0
      break
    }
    set box [$inst getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  if {!$leaf || $driver eq "" || [llength $xs] == 0 || ![string match BUF* [[$driver getMaster] getName]]} {
    continue
  }
  set center_x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
  set center_y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
  set box [$driver getBBox]
  set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $center_x) + abs(([$box yMin] + [$box yMax]) / 2 - $center_y)}]
  if {$distance > 10 * $dbu} {
    $driver setLocation [expr {$center_x - [$box getDX] / 2}] [expr {$center_y - [$box getDY] / 2}]
    incr relocated
  }
}
utl::info FLW 967 "Moved $relocated leaf clock buffers to the middle of their registers."

# SRAM CLOCK PINS
# Each SRAM gets a leaf buffer of its own: a copy of the leaf buffer whose net has a register nearest the SRAM's
# clock pin, fed from the same parent net and placed beside the pin. On a shared leaf net, bank 5 was the latest
# sink of the tree in route-r1. Only nets of flip-flops behind buffers alone count, since a net that feeds clock
# gates sits a gate's delay earlier in the tree.
set dbu [$block getDbUnitsPerMicron]
set leaves_of {}
set index 0
foreach entry $::sram_clock_pins {
  lassign $entry iterm root_name
  if {![dict exists $leaves_of $root_name]} {
    set leaves {}
    set queue [list [$block findNet $root_name]]
    while {[llength $queue]} {
      set net [lindex $queue 0]
      set queue [lrange $queue 1 end]
      set flops 0
      set gates 0
      foreach load [$net getITerms] {
        if {![$load isInputSignal]} {
          continue
        }
        set master [[$load getInst] getMaster]
        if {[string match BUF* [$master getName]]} {
          # The builder's dummy loads drive nothing.
          set output [[[$load getInst] findITerm Y] getNet]
          if {$output ne "NULL"} {
            lappend queue $output
          }
        } elseif {[string match ICG* [$master getName]]} {
          incr gates
        } else {
          incr flops
        }
      }
      if {$flops > 0 && $gates == 0} {
        lappend leaves $net
      }
    }
    dict set leaves_of $root_name $leaves
  }

  set box [$iterm getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set best ""
  foreach net [dict get $leaves_of $root_name] {
    foreach sink [$net getITerms] {
      lassign [[$sink getInst] getLocation] x y
      set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $net
        set best_distance $distance
      }
    }
  }
  if {$best eq ""} {
    utl::error FLW 961 "No leaf net of $root_name found for [[$iterm getInst] getName]."
  }

  foreach candidate [$best getITerms] {
    if {[$candidate isOutputSignal]} {
      set leaf_buffer [$candidate getInst]
    }
  }
  set name sram_clock_buffer_[incr index]
  set buffer [odb::dbInst_create $block [$leaf_buffer getMaster] $name]
  set clock_net [odb::dbNet_create $block sram_clock_$index]
  $clock_net setSigType CLOCK
  [$buffer findITerm A] connect [[$leaf_buffer findITerm A] getNet]
  [$buffer findITerm Y] connect $clock_net
  $iterm connect $clock_net

  # Beside the pin, outside the SRAM's halo. Detailed placement legalizes it.
  set sram [[$iterm getInst] getBBox]
  set gap [expr {3 * $dbu}]
  if {$pin_x < ([$sram xMin] + [$sram xMax]) / 2} {
    set x [expr {[$sram xMin] - $gap - [[$buffer getMaster] getWidth]}]
  } else {
    set x [expr {[$sram xMax] + $gap}]
  }
  $buffer setLocation $x $pin_y
  $buffer setPlacementStatus PLACED
  utl::info FLW 962 "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] on $name, a copy of\
    [$leaf_buffer getName] fed from [[[$leaf_buffer findITerm A] getNet] getName]."
}

# DELAY CHAIN OF THE REGISTER TREE
# The builder balances the register tree of each clock against its tree for macros and clock gates by a chain of
# delay buffers (delaybuf_*) ahead of the register tree's root. On r7 that chain held four buffers, and the
# registers behind it reached the slow corner's sinks 30 to 50 ps after those behind the clock gates: the earliest
# core_clk sink was a history bank's gated register at 301 ps and the latest an ungated register at 432 ps
# (sign-off's parasitics, port net included), which is 121.5 ps of skew and 402.2 ps of insertion delay in the
# clock report. Here the arrivals of all register clock pins are estimated from placement, and the number of
# chain buffers whose removal gives the least spread is taken out, evenly along the chain so that the remaining
# buffers still repeat its wire.
read_flow_sdc
estimate_parasitics -placement
report_wns

proc register_clock_arrivals {} {
  set arrivals {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential] || [string match ICG* [$master getName]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {![$iterm isInputSignal] || $net eq "NULL" || [$net getSigType] ne "CLOCK"} {
        continue
      }
      set pin [get_pins [$inst getName]/[[$iterm getMTerm] getName]]
      if {[get_property $pin is_register_clock]} {
        set arrival [get_property $pin arrival_max_rise]
        if {$arrival ne "" && $arrival ne "INF" && $arrival ne "-INF"} {
          lappend arrivals [list [$net getName] $arrival]
        }
      }
    }
  }
  return $arrivals
}

foreach clock_net_name {core_clk_regs fabric_clk_regs} {
  set root [$block findNet $clock_net_name]
  if {$root eq "NULL"} {
    continue
  }
  # The chain, from the buffer next to the register tree toward the port.
  set chain {}
  set net $root
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      break
    }
    if {[string match delaybuf_* [$driver getName]]} {
      lappend chain $driver
    } elseif {[llength $chain]} {
      break
    }
    set net [[$driver findITerm A] getNet]
  }
  if {[llength $chain] == 0} {
    utl::info FLW 970 "$clock_net_name: no delay chain ahead of the register tree."
    continue
  }

  # The nets of the register tree, down through buffers and inverters.
  set behind [dict create $clock_net_name 1]
  set queue [list $root]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      set master [[$iterm getInst] getMaster]
      if {[$iterm isInputSignal] && [regexp {^(BUF|INV)} [$master getName]]} {
        set output [[[$iterm getInst] findITerm Y] getNet]
        if {$output ne "NULL" && ![dict exists $behind [$output getName]]} {
          dict set behind [$output getName] 1
          lappend queue $output
        }
      }
    }
  }
  # The other side: sinks of the same clock that the chain's own source net reaches through buffers, inverters
  # and clock gates without passing the chain.
  set source_net [[[lindex $chain end] findITerm A] getNet]
  set tree {}
  set other {}
  set same [dict create [$source_net getName] 1]
  set queue [list $source_net]
  while {[llength $queue]} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {![$iterm isInputSignal]} {
        continue
      }
      if {[regexp {^(BUF|INV)} $master]} {
        set output [[$inst findITerm Y] getNet]
      } elseif {[string match ICG* $master]} {
        set output [[$inst findITerm GCLK] getNet]
      } else {
        continue
      }
      if {$output ne "NULL" && ![dict exists $same [$output getName]]} {
        dict set same [$output getName] 1
        lappend queue $output
      }
    }
  }
  foreach entry [register_clock_arrivals] {
    lassign $entry net_name arrival
    if {[dict exists $behind $net_name]} {
      lappend tree $arrival
    } elseif {[dict exists $same $net_name]} {
      lappend other $arrival
    }
  }
  if {[llength $tree] == 0 || [llength $other] == 0} {
    utl::info FLW 970 "$clock_net_name: [llength $chain] delay buffers, [llength $tree] sinks behind them and\
      [llength $other] elsewhere; the chain stays."
    continue
  }
  set first_input [get_property [get_pins [[lindex $chain end] getName]/A] arrival_max_rise]
  set last_output [get_property [get_pins [[lindex $chain 0] getName]/Y] arrival_max_rise]
  set step [expr {($last_output - $first_input) / [llength $chain]}]
  set tree_min [tcl::mathfunc::min {*}$tree]
  set tree_max [tcl::mathfunc::max {*}$tree]
  set other_min [tcl::mathfunc::min {*}$other]
  set other_max [tcl::mathfunc::max {*}$other]
  set best 0
  set best_spread ""
  for {set k 0} {$k <= [llength $chain]} {incr k} {
    set shift [expr {$k * $step}]
    set spread [expr {max($tree_max - $shift, $other_max) - min($tree_min - $shift, $other_min)}]
    if {$best_spread eq "" || $spread < $best_spread - 1e-3} {
      set best $k
      set best_spread $spread
    }
  }
  set spread_now [expr {max($tree_max, $other_max) - min($tree_min, $other_min)}]
  utl::info FLW 971 [format "%s: %d delay buffers of %.1f ps each; sinks behind them %.1f to %.1f ps, others\
    %.1f to %.1f ps; estimated spread %.1f ps, %.1f ps with %d buffers taken out." $clock_net_name \
    [llength $chain] $step $tree_min $tree_max $other_min $other_max $spread_now $best_spread $best]
  # Evenly spread along the chain, counted from the port side.
  set toward_port [lreverse $chain]
  set removed {}
  for {set i 0} {$i < $best} {incr i} {
    set position [expr {int(round(($i + 0.5) * [llength $chain] / double($best)))}]
    set position [expr {min($position, [llength $chain] - 1)}]
    lappend removed [lindex $toward_port $position]
  }
  foreach buffer [lsort -unique $removed] {
    set input [[$buffer findITerm A] getNet]
    set output [[$buffer findITerm Y] getNet]
    set loads {}
    foreach iterm [$output getITerms] {
      if {[$iterm getInst] ne $buffer} {
        lappend loads $iterm
      }
    }
    set name [$buffer getName]
    [$buffer findITerm A] disconnect
    [$buffer findITerm Y] disconnect
    foreach iterm $loads {
      $iterm disconnect
      $iterm connect $input
    }
    odb::dbInst_destroy $buffer
    if {[llength [$output getBTerms]] == 0} {
      odb::dbNet_destroy $output
    }
    utl::info FLW 972 "$clock_net_name: took out $name."
  }
}

# TRUNK NETS
source $::env(MSE_PROJECT_DIR)/flow/clock_nets.tcl
utl::info FLW 963 "[llength [trunk_nets]] clock nets form the trunk."

# SCAN CHAINS IN CLOCK-TREE ORDER
source $::env(MSE_PROJECT_DIR)/flow/scan_reorder.tcl

# SCAN INPUT BUFFERS
# The stock flow buffers the ports before the chains are stitched, when the scan inputs still drive nothing,
# so after the stitch each scan_in reaches its first register directly.
estimate_parasitics -placement
set dbu [$block getDbUnitsPerMicron]
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$bterm getIoType] ne "INPUT" || [$net getSigType] ne "SIGNAL"} {
    continue
  }
  set bare 0
  foreach iterm [$net getITerms] {
    if {![string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      set bare 1
    }
  }
  if {$bare} {
    set box [$bterm getBBox]
    set location [list [expr {double([$box xMax]) / $dbu + 2.0}] [expr {double([$box yMin] + [$box yMax]) / 2 / $dbu}]]
    insert_buffer -net [$net getName] -buffer_cell BUFx2_ASAP7_75t_R -location $location \
      -buffer_name input_buffer_[string map {[ _ ] {}} [$bterm getName]]
    utl::info FLW 966 "Buffered input port [$bterm getName]."
  }
}

# CONSTRAINTS ON THE BUILT TREE
read_flow_sdc
estimate_parasitics -placement

# SETUP AND HOLD REPAIR
repair_timing_helper
detailed_placement
check_placement -verbose
global_connect

estimate_parasitics -placement
source $::env(MSE_PROJECT_DIR)/flow/stage_figures.tcl
