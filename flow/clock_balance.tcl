# CLOCK BALANCE BEFORE GLOBAL ROUTING
# Sourced ahead of the stock global route, whose repairs then answer the changed clock arrivals. Read on r8eco
# with extracted parasitics, the core_clk sinks arrived from 277 to 371 ps (clock report: skew 93.7 ps,
# insertion delay 370.6 ps, targets 80 and 350). Two causes stood out:
# - The register tree's buffer clkbuf_4_15__f_core_clk_regs drove eleven leaf buffers near it and, 70 to 190 um
#   away, three leaf buffers of the north-east bank and the clock buffer of the north-east SRAM. Its far pins
#   were reached 14 to 30 ps after its near ones, and their registers were the tree's latest ungated sinks
#   (up to 366 ps).
# - The builder's tree for clock gates holds chains of delay buffers (delaybuf_N_core_clk, 30 to 37 ps each)
#   that bring each gate's clock pin to about the registers' arrival. A gate's own subtree then comes on top
#   (about 90 ps through the gate and two buffer levels), so gated registers arrived up to 80 ps after the
#   ungated ones: 645 sinks behind three chained delay buffers read 359 to 371 ps.
# Both are mended here, on sink arrivals estimated on a first global route: wide nets just above the leaf
# buffers are split in two, the clock gates take SLVT cells, and the delay buffers whose removal narrows the
# spread of the arrivals are taken out.
source $::env(MSE_PROJECT_DIR)/flow/clock_nets.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# A clock buffer or inverter that drives a net; the builder's dummy loads drive none.
proc tree_buffer {inst} {
  if {![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
    return 0
  }
  set output [$inst findITerm Y]
  return [expr {$output ne "NULL" && [$output getNet] ne "NULL"}]
}

# A leaf net drives clock sinks only (registers, SRAMs and dummy loads): no buffer that drives a net, no gate.
proc leaf_net {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[tree_buffer $inst] || [string match ICG* [[$inst getMaster] getName]]} {
      return 0
    }
  }
  return 1
}

# WIDE NETS ABOVE THE LEAVES
# A clock net driven by a buffer whose loads are all leaf buffers, at least four, spread over more than 120 um
# (half perimeter of their cells' bounding box), is cut in two by the two-means partition that splits wide leaf
# nets after the tree: the second group gets a copy of the driver fed from the same parent net, and each driver
# moves to the middle of its group. On r8 clkbuf_4_15__f_core_clk_regs spanned 96 x 103 um.
set split 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver [driver_of $net]
  if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
    continue
  }
  set loads {}
  set qualifies 1
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {![tree_buffer $inst] || ![leaf_net [[$inst findITerm Y] getNet]]} {
      set qualifies 0
      break
    }
    lappend loads $iterm
  }
  if {!$qualifies || [llength $loads] < 4} {
    continue
  }
  set points {}
  foreach iterm $loads {
    set box [[$iterm getInst] getBBox]
    lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  set xs [lmap point $points { lindex $point 0 }]
  set ys [lmap point $points { lindex $point 1 }]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {$width + $height <= 120 * $dbu} {
    continue
  }
  lassign [two_means $points [expr {$width >= $height ? 0 : 1}]] sides seeds
  set second [lsearch -all -exact $sides 1]
  if {[llength $second] == 0 || [llength $second] == [llength $points]} {
    continue
  }
  incr split
  lassign [split_net $driver $net [lmap i $second { lindex $loads $i }]] buffer half
  foreach inst [list $driver $buffer] seed [list [lindex $seeds 0] [lindex $seeds 1]] {
    lassign $seed x y
    $inst setLocation [expr {$x - [[$inst getMaster] getWidth] / 2}] [expr {$y - [[$inst getMaster] getHeight] / 2}]
    $inst setPlacementStatus PLACED
  }
  utl::info FLW 1001 [format "Split %s (%.1f x %.1f um): %d of %d leaf buffers onto %s." [$net getName] \
    [expr {double($width) / $dbu}] [expr {double($height) / $dbu}] [llength $second] [llength $loads] \
    [$half getName]]
}
utl::info FLW 1002 "Split $split wide clock nets above the leaf buffers."
if {$split > 0} {
  detailed_placement
  check_placement -verbose
}

# SINK ARRIVALS ON A FIRST GLOBAL ROUTE
# Late rise arrivals at the slow corner of every core_clk register and SRAM clock pin, counted from the pins on
# the core_clk port's net, as the clock report counts them.
read_flow_sdc
global_route {*}$::env(GLOBAL_ROUTE_ARGS) -congestion_report_file $::env(REPORTS_DIR)/congestion_balance.rpt
estimate_parasitics -global_routing
report_wns

proc pin_of {iterm} {
  return [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
}

proc core_clk_sinks {} {
  set block [ord::get_db_block]
  set sinks {}
  foreach pin [all_registers -clock core_clk -clock_pins] {
    lappend sinks [sta::sta_to_db_pin $pin]
  }
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set iterm [$inst findITerm clk]
      if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
        lappend sinks $iterm
      }
    }
  }
  return $sinks
}

proc sink_arrivals {sinks} {
  set block [ord::get_db_block]
  set port ""
  foreach iterm [[[$block findBTerm core_clk] getNet] getITerms] {
    set arrival [get_property [pin_of $iterm] arrival_max_rise]
    if {$port eq "" || $arrival < $port} {
      set port $arrival
    }
  }
  set arrivals {}
  foreach iterm $sinks {
    dict set arrivals $iterm [expr {[get_property [pin_of $iterm] arrival_max_rise] - $port}]
  }
  return $arrivals
}

proc spread_of {arrivals} {
  set values [dict values $arrivals]
  return [list [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}

set sinks [core_clk_sinks]
set arrivals [sink_arrivals $sinks]
lassign [spread_of $arrivals] earliest latest
utl::info FLW 1003 [format "core_clk on the first global route: %d sinks from %.1f to %.1f ps (spread %.1f ps)." \
  [llength $sinks] $earliest $latest [expr {$latest - $earliest}]]

# INCREMENTAL GLOBAL ROUTE
# A netlist change runs inside an incremental global-route window, so that the nets it touches are routed again
# before the parasitics are estimated anew. Cell swaps outside such a window leave the parasitics estimator
# inconsistent, which stops the stock repairs (EST-0104).
proc route_changes {script} {
  global_route -start_incremental
  uplevel 1 $script
  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_balance_trial.rpt
  estimate_parasitics -global_routing
}

# CLOCK GATES IN SLVT
# Synthesis maps every clock gate to ICGx1_ASAP7_75t_R, and the flow may not resize clock gates. At the slow
# corner its clock-to-output delay is 52 ps into 5.8 fF, where the SLVT cell of the same size and layout takes
# 34 ps (Liberty tables), and every gated register sits behind one gate. The gates take the SLVT cell, which
# needs no new placement or routing; the swap is undone unless the spread narrows.
set gates {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "ICGx1_ASAP7_75t_R"} {
    lappend gates $inst
  }
}
set fast [[ord::get_db] findMaster ICGx1_ASAP7_75t_SL]
set slow [[ord::get_db] findMaster ICGx1_ASAP7_75t_R]
if {[llength $gates] > 0 && $fast ne "NULL"} {
  route_changes {
    foreach inst $gates {
      $inst swapMaster $fast
    }
  }
  set measured [sink_arrivals $sinks]
  lassign [spread_of $measured] low high
  if {$high - $low < $latest - $earliest - 1.0} {
    utl::info FLW 1004 [format "%d clock gates in SLVT: sinks from %.1f to %.1f ps (spread %.1f ps)." \
      [llength $gates] $low $high [expr {$high - $low}]]
    set arrivals $measured
    set earliest $low
    set latest $high
  } else {
    route_changes {
      foreach inst $gates {
        $inst swapMaster $slow
      }
    }
    utl::info FLW 1004 [format "Clock gates kept in RVT: in SLVT the sinks read %.1f to %.1f ps." $low $high]
  }
}

# The register clock pins and SRAM clock pins that a tree cell (buffer or clock gate) drives through buffers,
# inverters and clock gates.
proc sinks_below {inst arrivals} {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    set queue [list [[$inst findITerm GCLK] getNet]]
  } else {
    set queue [list [[$inst findITerm Y] getNet]]
  }
  set found {}
  set seen {}
  while {[llength $queue]} {
    set queue [lassign $queue net]
    if {$net eq "NULL" || [dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set load [$iterm getInst]
      if {[tree_buffer $load]} {
        lappend queue [[$load findITerm Y] getNet]
      } elseif {[string match ICG* [[$load getMaster] getName]]} {
        if {[[$iterm getMTerm] getName] eq "CLK"} {
          lappend queue [[$load findITerm GCLK] getNet]
        }
      } elseif {[dict exists $arrivals $iterm]} {
        lappend found $iterm
      }
    }
  }
  return $found
}

# DELAY BUFFERS
# Each delay buffer of core_clk's tree, with the sinks behind it (through buffers, inverters and clock gates)
# and its own delay, by which taking it out would bring them earlier at best. (Taking out the root buffer of a
# gate's subtree, so that the gate drove the next level itself, was tried on r8's tree as well: the sinks
# behind clkbuf_0_g_lane[1].u_lane/u_window/sample_clk came 8 ps later, since ICGx1 drives weakly.)
set candidates {}
foreach inst [$block getInsts] {
  if {![string match *delaybuf_*_core_clk [$inst getName]] || ![tree_buffer $inst]} {
    continue
  }
  set behind [sinks_below $inst $arrivals]
  set delay [expr {[get_property [get_pins [$inst getName]/Y] arrival_max_rise] -
                   [get_property [get_pins [$inst getName]/A] arrival_max_rise]}]
  if {[llength $behind] > 0} {
    dict set candidates $inst [list $delay $behind]
  }
}
utl::info FLW 1005 "[dict size $candidates] delay buffers in core_clk's tree."

# The estimate above ignores the wire that a removed buffer leaves to its driver, which can outweigh the buffer's
# delay (on r8's tree, taking out delaybuf_7_core_clk was estimated to bring the latest sink from 396.6 to
# 388.5 ps and moved it to 402.4 ps once routed). Each buffer is therefore taken out on trial, in the order of
# the spread that the estimate gives, the changed nets are routed again and the arrivals read anew, and the
# buffer is put back unless the spread narrows by at least 1 ps without a later latest sink. At most sixteen
# are tried.
proc take_out {buffer} {
  set input [[$buffer findITerm A] getNet]
  set output [[$buffer findITerm Y] getNet]
  set loads {}
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] ne $buffer} {
      lappend loads $iterm
    }
  }
  set record [list [$buffer getName] [$buffer getMaster] [$buffer getLocation] [$buffer getOrient] $input \
    [$output getName] $loads]
  [$buffer findITerm A] disconnect
  [$buffer findITerm Y] disconnect
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $input
  }
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $output
  return $record
}

proc put_back {record} {
  set block [ord::get_db_block]
  lassign $record name master location orient input output_name loads
  set buffer [odb::dbInst_create $block $master $name]
  set output [odb::dbNet_create $block $output_name]
  $output setSigType CLOCK
  $buffer setOrient $orient
  $buffer setLocation {*}$location
  $buffer setPlacementStatus PLACED
  [$buffer findITerm A] connect $input
  [$buffer findITerm Y] connect $output
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $output
  }
  return $buffer
}

set removed {}
set tried {}
for {set trial 1} {$trial <= 16} {incr trial} {
  # The untried buffer whose removal the estimate finds best.
  lassign [spread_of $arrivals] earliest latest
  set best ""
  dict for {inst entry} $candidates {
    if {[dict exists $tried [$inst getName]]} {
      continue
    }
    lassign $entry delay behind
    set shifted $arrivals
    foreach iterm $behind {
      dict set shifted $iterm [expr {[dict get $shifted $iterm] - $delay}]
    }
    lassign [spread_of $shifted] low high
    if {$high - $low < $latest - $earliest - 1.0 && ($best eq "" || $high - $low < $best_spread)} {
      set best $inst
      set best_spread [expr {$high - $low}]
    }
  }
  if {$best eq ""} {
    break
  }
  set name [$best getName]
  lassign [dict get $candidates $best] delay behind
  dict set tried $name 1
  dict unset candidates $best
  route_changes {
    set record [take_out $best]
  }
  set measured [sink_arrivals $sinks]
  lassign [spread_of $measured] low high
  set kept [expr {$high - $low < $latest - $earliest - 1.0 && $high <= $latest + 0.5}]
  utl::info FLW 1006 [format "%s %s (%.1f ps, %d sinks behind it): estimated spread %.1f ps, read %.1f ps from\
    %.1f to %.1f ps." [expr {$kept ? "Took out" : "Kept"}] $name $delay [llength $behind] $best_spread \
    [expr {$high - $low}] $low $high]
  if {$kept} {
    lappend removed $name
    set arrivals $measured
  } else {
    route_changes {
      put_back $record
    }
  }
}
set arrivals [sink_arrivals $sinks]
lassign [spread_of $arrivals] earliest latest
utl::info FLW 1007 [format "core_clk after taking out %d buffers: sinks from %.1f to %.1f ps (spread %.1f ps)." \
  [llength $removed] $earliest $latest [expr {$latest - $earliest}]]

# The twenty latest leaf nets, for the record.
set by_net {}
dict for {iterm arrival} $arrivals {
  set name [[$iterm getNet] getName]
  if {![dict exists $by_net $name] || $arrival > [dict get $by_net $name]} {
    dict set by_net $name $arrival
  }
}
set ranked [lsort -real -stride 2 -index 1 -decreasing $by_net]
foreach {name arrival} [lrange $ranked 0 19] {
  utl::info FLW 1008 [format "Late leaf net %s: %.1f ps." $name $arrival]
}
report_wns
report_worst_slack -min

# PARASITICS STATE
# Cells and nets changed in this step leave the parasitics estimator with invalidated nets, and the stock
# repairs after the next global route then stop (EST-0104). An estimate from placement clears that state
# (tried on r8's tree: ending with another global-route estimate did not).
estimate_parasitics -placement
