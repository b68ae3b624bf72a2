# CLOCK TREE REFINEMENT AT GLOBAL ROUTE
# Sourced by the global-route stage after the clock balance step (flow/clock_balance.tcl), on its procedures,
# sinks and arrivals. It runs the changes that MSE_CLOCK_REFINE lists, in this order:
#   repeaters  a buffer halfway from the driver of a clock net above the leaves to those of its loads that
#              see more than 70 ps of slew, where some of its loads see less
#   parents    such a slow load moved to a nearby ungated net of the clock that reaches it earlier
#   pull       a buffer with a single load and over 70 ps of slew at its input moved halfway to its driver
#   centres    the driver of a slow net moved to the middle of its loads
#   drivers    BUFx24 in place of the driver of such a net where every load sees more
#   gates      the root buffer of a gated subtree moved beside its clock gate
#   takeout    buffers ahead of the latest sinks taken out while the spread stays within 82 ps
#   excess     the same buffers taken out where the sinks within 10 ps of the latest come earlier
#   upsize     BUFx24 in place of the slowest tree buffers ahead of the sinks within 3 ps of the latest
#   lift       a slower threshold voltage (SLVT to RVT, then RVT to LVT) for the drivers of the leaf nets
#              whose sinks come more than 67 ps before the latest, and only those
#   guard      not a change: every item above also puts back a change through which a setup path falls
#              under the setup margin (SETUP GUARD below)
# Each change is kept only where the arrivals read again after an incremental global route show its gain.
# The flow runs trial 4 on r11's tree (runs/clock-trials.rst), "parents centres drivers gates excess", followed
# by "upsize lift" from the trials on r13's tree (flow/config.mk); the others stay for make clock-trial. An
# empty list leaves the balanced tree as it is.
set trial [expr {[info exists ::env(MSE_CLOCK_REFINE)] ? $::env(MSE_CLOCK_REFINE) : ""}]
foreach item $trial {
  if {$item ni {repeaters parents pull centres drivers gates takeout excess upsize lift guard}} {
    utl::error FLW 1020 "Unknown clock refinement '$item'."
  }
}
utl::info FLW 1021 "Clock refinement: [expr {[llength $trial] ? $trial : {none}}]."
if {[llength $trial] == 0} {
  return
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tree_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_SL]

proc latest_of {iterms arrivals} {
  set latest ""
  foreach iterm $iterms {
    set arrival [dict get $arrivals $iterm]
    if {$latest eq "" || $arrival > $latest} {
      set latest $arrival
    }
  }
  return $latest
}

proc center_of {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc report_arrivals {id label arrivals} {
  lassign [spread_of $arrivals] earliest latest
  utl::info FLW $id [format "core_clk %s: sinks from %.1f to %.1f ps (spread %.1f ps)." $label $earliest $latest \
    [expr {$latest - $earliest}]]
}

# Buffers that the take-out may try, each with its delay and the sinks behind it: the delay buffers of
# core_clk's tree and every tree buffer that drives a single tree buffer or clock gate, except the port's own.
proc take_out_candidates {arrivals} {
  set candidates {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![tree_buffer $inst] || [string match clock_trial_repeater_* [$inst getName]]} {
      continue
    }
    set loads {}
    foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    set single 0
    if {[llength $loads] == 1} {
      set load [[lindex $loads 0] getInst]
      set single [expr {[tree_buffer $load] || ([string match ICG* [[$load getMaster] getName]] &&
        [[[lindex $loads 0] getMTerm] getName] eq "CLK")}]
    }
    set input_driver [driver_of [[$inst findITerm A] getNet]]
    if {$input_driver eq "" || (![string match *delaybuf_*_core_clk [$inst getName]] && !$single)} {
      continue
    }
    set behind [sinks_below $inst $arrivals]
    if {[llength $behind] == 0} {
      continue
    }
    dict set candidates $inst [list [buffer_delay $inst] $behind]
  }
  return $candidates
}

# Earliest and latest arrival once the sinks behind a buffer (behind, also the keys of moved) come delay ps
# earlier: the arrivals of those that stay are read from ranked, all arrivals sorted latest first.
proc range_without {ranked moved behind arrivals delay} {
  set high_stay ""
  foreach {iterm arrival} $ranked {
    if {![dict exists $moved $iterm]} {
      set high_stay $arrival
      break
    }
  }
  set low_stay ""
  for {set i [expr {[llength $ranked] - 1}]} {$i > 0} {incr i -2} {
    if {![dict exists $moved [lindex $ranked [expr {$i - 1}]]]} {
      set low_stay [lindex $ranked $i]
      break
    }
  }
  set values [lmap iterm $behind { expr {[dict get $arrivals $iterm] - $delay} }]
  set high [tcl::mathfunc::max {*}$values {*}[expr {$high_stay eq "" ? {} : $high_stay}]]
  set low [tcl::mathfunc::min {*}$values {*}[expr {$low_stay eq "" ? {} : $low_stay}]]
  return [list $low $high]
}

proc buffer_delay {inst} {
  return [expr {[get_property [get_pins [$inst getName]/Y] arrival_max_rise] -
                [get_property [get_pins [$inst getName]/A] arrival_max_rise]}]
}

proc excess_over {arrivals threshold} {
  set total 0.0
  foreach arrival [dict values $arrivals] {
    if {$arrival > $threshold} {
      set total [expr {$total + $arrival - $threshold}]
    }
  }
  return $total
}

# SETUP GUARD
# On r14 the excess item took a delay buffer out of both clock paths of the worst setup path (lane 0's staging
# read pointer to spectrum_tx's beat register), and its capture clock came 3.3 ps further forward than its
# launch clock. Before each item the guard notes every setup path end within 100 ps of the margin, one per
# endpoint, with the arrivals of its launch and capture clock pins on the global route's estimate. After each
# change on trial, the changes ahead of either clock pin of an endpoint are put back where it ends under the
# margin and more than 1 ps below the slack noted. The margin is the plan's aim for the worst setup slack
# (section Floorplan), twice the 5.9 ps by which two builds of one commit differed. Where no path comes near
# the margin, the guard reads nothing and changes nothing.
# The flow's list leaves the guard out. On r14's tree (trial clock-guard-r14) it put back eight changes for
# three endpoints that ended above the margin after repair without it, the latest sink came 16.2 ps later on
# the estimate and hold repair took 638 buffers against 298. The read pointer's copies in the RTL shorten that
# path's data side instead.
# The stage sources this file inside a procedure, so the guard keeps its state in a global array.
array set ::setup_guard {margin 12.0 window 100.0 watch {} reads 0 put_back 0 time 0 sink_of {}}
set ::setup_guard(on) [expr {"guard" in $trial}]
foreach iterm $sinks {
  dict set ::setup_guard(sink_of) [$iterm getInst] $iterm
}

proc note_setup {label arrivals} {
  global setup_guard
  if {!$setup_guard(on)} {
    return
  }
  set margin $setup_guard(margin)
  set sink_of $setup_guard(sink_of)
  set start [clock milliseconds]

  # Everything is read from the path ends before any other timing query, which frees them: a startpoint read
  # after a slack read crashed OpenROAD.
  set worst {}
  foreach path_end [find_timing_paths -path_delay max -group_path_count 1000000 \
                      -slack_max [expr {$margin + $setup_guard(window)}]] {
    set endpoint [get_property $path_end endpoint]
    set slack [get_property $path_end slack]
    if {![dict exists $worst $endpoint] || $slack < [lindex [dict get $worst $endpoint] 0]} {
      dict set worst $endpoint [list $slack [get_property $path_end startpoint]]
    }
  }

  # Clock pins of each path: a sink's own, or a clock gate's for its enable
  set watch {}
  set below {}
  set under 0
  dict for {endpoint entry} $worst {
    lassign $entry slack startpoint
    set ends {}
    foreach pin [list $endpoint $startpoint] {
      set clock ""
      set sink ""
      set iterm [sta::sta_to_db_pin $pin]
      if {$iterm ne "NULL" && $iterm ne ""} {
        set inst [$iterm getInst]
        if {[dict exists $sink_of $inst]} {
          set sink [dict get $sink_of $inst]
          set clock [pin_of $sink]
        } elseif {[string match ICG* [[$inst getMaster] getName]] && $pin eq $endpoint} {
          if {![dict exists $below $inst]} {
            dict set below $inst [lindex [sinks_below $inst $arrivals] 0]
          }
          set sink [dict get $below $inst]
          set clock [pin_of [$inst findITerm CLK]]
        }
      }
      lappend ends $clock $sink [expr {$clock eq "" ? 0.0 : [get_property $clock arrival_max_rise]}]
    }
    lassign $ends capture capture_sink capture_arrival launch launch_sink launch_arrival
    if {$capture ne "" || $launch ne ""} {
      lappend watch [list $endpoint $slack $capture $launch $capture_sink $launch_sink $capture_arrival \
        $launch_arrival]
    }
    incr under [expr {$slack < $margin}]
  }
  set setup_guard(watch) $watch
  set time [expr {[clock milliseconds] - $start}]
  incr setup_guard(time) $time
  utl::info FLW 1019 [format "Setup guard before %s: %d endpoints within %.0f ps of slack, %d under %.1f ps\
    (%.1f s)." $label [llength $watch] [expr {$margin + $setup_guard(window)}] $under $margin \
    [expr {$time / 1000.0}]]
}

# Watched endpoints under the margin and more than 1 ps below their noted slack, each with its slack and how
# it was found. The shift of an endpoint's clock pins predicts its slack. A read times the whole design again,
# so only an endpoint that the shift brings within 5 ps of the margin is read, and one that it takes more than
# 5 ps under the margin by a loss of more than 5 ps counts as lost unread. The 5 ps cover the derates (a
# capture clock is timed early, about 10% under the late arrival read here) and the clock slew's effect on
# clock-to-output and setup time.
# For a single change, one endpoint lost unread is enough and the others are not read.
proc setup_losses {single} {
  global setup_guard
  set margin $setup_guard(margin)
  set start [clock milliseconds]
  set now {}
  set losses {}
  set unsure {}
  foreach path $setup_guard(watch) {
    lassign $path endpoint noted capture launch capture_sink launch_sink capture_before launch_before
    set shift 0.0
    foreach pin [list $capture $launch] before [list $capture_before $launch_before] sign {1 -1} {
      if {$pin eq ""} {
        continue
      }
      if {![dict exists $now $pin]} {
        dict set now $pin [get_property $pin arrival_max_rise]
      }
      set shift [expr {$shift + $sign * ([dict get $now $pin] - $before)}]
    }
    set predicted [expr {$noted + $shift}]
    if {$shift >= -1.0 || $predicted >= $margin + 5.0} {
      continue
    }
    if {$shift < -5.0 && $predicted < $margin - 5.0} {
      lappend losses [list {*}$path $predicted "from its clock pins"]
    } else {
      lappend unsure $path
    }
  }
  if {!$single || [llength $losses] == 0} {
    foreach path $unsure {
      incr setup_guard(reads)
      set slack [get_property [lindex $path 0] slack_max]
      if {$slack < $margin && $slack < [lindex $path 1] - 1.0} {
        lappend losses [list {*}$path $slack "read"]
      }
    }
  }
  incr setup_guard(time) [expr {[clock milliseconds] - $start}]
  return $losses
}

proc report_losses {name losses} {
  global setup_guard
  incr setup_guard(put_back)
  set worst [lindex [lsort -real -index end-1 $losses] 0]
  lassign $worst endpoint noted capture launch
  utl::info FLW 1039 [format "Setup guard puts back %s: %d endpoints under %.1f ps and below their slack before\
    the item, the worst %s at %.1f ps (%s; %.1f ps before, launched from %s)." $name [llength $losses] \
    $setup_guard(margin) [get_full_name $endpoint] [lindex $worst end-1] [lindex $worst end] $noted \
    [expr {$launch eq "" ? "a port" : [get_full_name $launch]}]]
}

# The entries of a batch (the sinks behind each change at end-1) ahead of a clock pin of a lost endpoint, other
# than those in back.
proc guarded {entries back losses} {
  set owners {}
  foreach loss $losses {
    lassign $loss endpoint noted capture launch capture_sink launch_sink
    foreach sink [list $capture_sink $launch_sink] {
      if {$sink ne ""} {
        dict lappend owners $sink $loss
      }
    }
  }
  set guarded {}
  foreach entry $entries {
    if {$entry in $back} {
      continue
    }
    set own {}
    foreach sink [lindex $entry end-1] {
      if {[dict exists $owners $sink]} {
        lappend own {*}[dict get $owners $sink]
      }
    }
    if {[llength $own] > 0} {
      report_losses [[lindex $entry 0] getName] [lsort -unique $own]
      lappend guarded $entry
    }
  }
  return $guarded
}

# TAKE-OUT ON TRIAL
# Both take-out items try at most twelve candidates ({inst {delay behind}}) one at a time, the best estimate of
# their rule first. Rule latest aims at the latest sink, rule excess at the excess of the sinks within 10 ps of
# it. A buffer goes back unless the arrivals read again meet the rule with the spread within 82 ps (or within
# the spread before, if wider). Returns the arrivals and the names of the buffers taken out.
proc take_out_on_trial {rule candidates arrivals sinks} {
  set spread_limit 82.0
  set removed {}
  for {set attempt 1} {$attempt <= 12} {incr attempt} {
    lassign [spread_of $arrivals] earliest latest
    set allowed [expr {max($spread_limit, $latest - $earliest)}]
    set threshold [expr {$latest - 10.0}]
    set excess [excess_over $arrivals $threshold]
    set ranked [lsort -real -stride 2 -index 1 -decreasing $arrivals]

    # Best candidate by the estimate
    set best ""
    dict for {inst entry} $candidates {
      lassign $entry delay behind
      set moved {}
      set gain 0.0
      foreach iterm $behind {
        dict set moved $iterm 1
        set arrival [dict get $arrivals $iterm]
        set gain [expr {$gain + max(0.0, $arrival - $threshold) - max(0.0, $arrival - $delay - $threshold)}]
      }
      if {$rule eq "excess" && $gain < 10.0} {
        continue
      }
      lassign [range_without $ranked $moved $behind $arrivals $delay] low high
      if {$high - $low > $allowed} {
        continue
      }
      if {$rule eq "latest"} {
        set better [expr {$high < $latest - 1.0 && ($best eq "" || $high < $best_high - 1e-3 ||
          (abs($high - $best_high) <= 1e-3 && [llength $behind] < $best_count))}]
      } else {
        set better [expr {$high <= $latest && ($best eq "" || $gain > $best_gain)}]
      }
      if {$better} {
        set best $inst
        set best_high $high
        set best_gain $gain
        set best_count [llength $behind]
      }
    }
    if {$best eq ""} {
      break
    }

    # Take it out and judge
    set name [$best getName]
    lassign [dict get $candidates $best] delay behind
    dict unset candidates $best
    route_changes {
      set record [take_out $best]
    }
    set measured [sink_arrivals $sinks]
    lassign [spread_of $measured] low high
    if {$rule eq "latest"} {
      set kept [expr {$high <= $latest - 1.0 && $high - $low <= $allowed + 0.5}]
    } else {
      set after [excess_over $measured $threshold]
      set kept [expr {$after <= $excess - 1.0 && $high <= $latest + 0.5 && $high - $low <= $allowed + 0.5}]
    }
    if {$kept && [llength [set losses [setup_losses 1]]] > 0} {
      report_losses $name $losses
      set kept 0
    }
    if {$rule eq "latest"} {
      utl::info FLW 1028 [format "%s %s (%.1f ps, %d sinks behind it): estimated latest %.1f ps, read %.1f to\
        %.1f ps (spread %.1f ps)." [expr {$kept ? "Took out" : "Kept"}] $name $delay [llength $behind] \
        $best_high $low $high [expr {$high - $low}]]
    } else {
      utl::info FLW 1041 [format "%s %s (%.1f ps, %d sinks behind it): excess over %.1f ps estimated %.0f ps\
        less, read %.0f to %.0f ps; sinks from %.1f to %.1f ps (spread %.1f ps)." \
        [expr {$kept ? "Took out" : "Kept"}] $name $delay [llength $behind] $threshold $best_gain $excess $after \
        $low $high [expr {$high - $low}]]
    }
    if {$kept} {
      lappend removed $name
      set arrivals $measured
      # The delays of the buffers left behind or ahead of it changed.
      dict for {inst entry} $candidates {
        dict set candidates $inst [list [buffer_delay $inst] [lindex $entry 1]]
      }
    } else {
      route_changes {
        put_back $record
      }
      set arrivals [sink_arrivals $sinks]
    }
  }
  return [list $arrivals $removed]
}

# CHANGES ON TRIAL
# Each entry begins {inst ... behind before}: the sinks behind the changed cell and their latest arrival. A
# change stays where that latest comes at least gain ps earlier; the others are undone. Both return the
# arrivals read afterwards, the entries undone and the arrivals read with every change in place.
proc place_on_trial {moves sinks gain} {
  route_changes {
    foreach move $moves {
      lassign $move inst x y
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
    }
    detailed_placement
    check_placement -verbose
  }
  set measured [sink_arrivals $sinks]
  set applied $measured
  set back [lmap move $moves {
    if {[latest_of [lindex $move end-1] $applied] <= [lindex $move end] - $gain} continue
    set move
  }]
  lappend back {*}[guarded $moves $back [setup_losses 0]]
  if {[llength $back] > 0} {
    route_changes {
      foreach move $back {
        lassign $move inst x y location
        $inst setLocation {*}$location
        $inst setPlacementStatus PLACED
      }
      detailed_placement
      check_placement -verbose
    }
    set measured [sink_arrivals $sinks]
  }
  return [list $measured $back $applied]
}

proc swap_on_trial {swaps sinks gain} {
  route_changes {
    foreach swap $swaps {
      lassign $swap inst master
      $inst swapMaster $master
    }
    detailed_placement
    check_placement -verbose
  }
  set measured [sink_arrivals $sinks]
  set applied $measured
  set back [lmap swap $swaps {
    if {[latest_of [lindex $swap end-1] $applied] <= [lindex $swap end] - $gain} continue
    set swap
  }]
  lappend back {*}[guarded $swaps $back [setup_losses 0]]
  if {[llength $back] > 0} {
    route_changes {
      foreach swap $back {
        lassign $swap inst master original
        $inst swapMaster $original
      }
      detailed_placement
      check_placement -verbose
    }
    set measured [sink_arrivals $sinks]
  }
  return [list $measured $back $applied]
}

# ARRIVALS ON THE BALANCED TREE
global_route {*}$::env(GLOBAL_ROUTE_ARGS) -congestion_report_file $::env(REPORTS_DIR)/congestion_refine.rpt
estimate_parasitics -global_routing
set arrivals [sink_arrivals $sinks]
report_arrivals 1022 "after the balance step" $arrivals

# SLOW CLOCK NETS
# On r11 the balance step's split left clkbuf_4_15__f_core_clk_regs_split 153 um from its driver
# clkbuf_3_7_0_core_clk_regs, whose four loads all saw 75 to 139 ps of slew at the slow corner on the global
# route's estimate, and the north-east corner's registers and bank 5's SRAM behind them were the latest sinks.
# Six nets driven by tree buffers had loads over 70 ps there. A net with a load that slow is slow, and the
# loads that slow are its slow loads.
set slew_limit 70.0
set slow_nets {}
if {"repeaters" in $trial || "parents" in $trial || "drivers" in $trial} {
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set driver [driver_of $net]
    if {$driver eq "" || ![tree_buffer $driver]} {
      continue
    }
    set slow {}
    set loads 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      incr loads
      set load [$iterm getInst]
      set gate_clock [expr {[string match ICG* [[$load getMaster] getName]] &&
        [[$iterm getMTerm] getName] eq "CLK"}]
      if {!$gate_clock && ![tree_buffer $load]} {
        continue
      }
      if {[get_property [pin_of $iterm] slew_max_rise] > $slew_limit} {
        lappend slow $iterm
      }
    }
    set behind {}
    foreach iterm $slow {
      lappend behind {*}[sinks_below [$iterm getInst] $arrivals]
    }
    if {[llength $behind] > 0} {
      lappend slow_nets [list $driver $net $slow $behind [expr {[llength $slow] == $loads}]]
    }
  }
  utl::info FLW 1031 "[llength $slow_nets] clock nets above the leaves with loads over $slew_limit ps of slew."
}

# REPEATERS
# A slow net with some loads under the limit gets a new tree buffer at the middle of the way from its driver
# to the centre of its slow loads, which move onto it. All are placed in one step, and a repeater is taken out
# again unless the latest sink behind its loads comes at least 1 ps earlier.
if {"repeaters" in $trial} {
  note_setup repeaters $arrivals
  set plans {}
  foreach entry $slow_nets {
    lassign $entry driver net slow behind whole
    if {!$whole} {
      lappend plans [list $driver $net $slow $behind]
    }
  }

  set added {}
  route_changes {
    foreach plan $plans {
      lassign $plan driver net slow behind
      set sum_x 0
      set sum_y 0
      foreach iterm $slow {
        lassign [center_of [$iterm getInst]] x y
        incr sum_x $x
        incr sum_y $y
      }
      lassign [center_of $driver] driver_x driver_y
      set x [expr {($driver_x + $sum_x / [llength $slow]) / 2 - [$tree_master getWidth] / 2}]
      set y [expr {($driver_y + $sum_y / [llength $slow]) / 2 - [$tree_master getHeight] / 2}]
      set name clock_trial_repeater_[expr {[llength $added] + 1}]
      set repeater [odb::dbInst_create $block $tree_master $name]
      set output [odb::dbNet_create $block $name]
      $output setSigType CLOCK
      foreach iterm $slow {
        $iterm disconnect
        $iterm connect $output
      }
      [$repeater findITerm A] connect $net
      [$repeater findITerm Y] connect $output
      $repeater setLocation $x $y
      $repeater setPlacementStatus PLACED
      lappend added [list $repeater $net $output $slow $behind [latest_of $behind $arrivals]]
    }
    detailed_placement
    check_placement -verbose
  }

  set measured [sink_arrivals $sinks]
  set removed [lmap entry $added {
    if {[latest_of [lindex $entry 4] $measured] <= [lindex $entry end] - 1.0} continue
    set entry
  }]
  lappend removed {*}[guarded $added $removed [setup_losses 0]]
  foreach entry $added {
    lassign $entry repeater net output slow behind before
    set after [latest_of $behind $measured]
    set kept [expr {$entry ni $removed}]
    utl::info FLW 1023 [format "%s %s on %s (driver %s, %d loads, %d sinks): latest sink behind them %.1f ps,\
      %.1f ps with it." [expr {$kept ? "Kept" : "Took out"}] [$repeater getName] [$net getName] \
      [[driver_of $net] getName] [llength $slow] [llength $behind] $before $after]
  }
  if {[llength $removed] > 0} {
    route_changes {
      foreach entry $removed {
        lassign $entry repeater net output slow
        [$repeater findITerm A] disconnect
        [$repeater findITerm Y] disconnect
        foreach iterm $slow {
          $iterm disconnect
          $iterm connect $net
        }
        odb::dbInst_destroy $repeater
        odb::dbNet_destroy $output
      }
    }
    set measured [sink_arrivals $sinks]
  }
  set arrivals $measured
  report_arrivals 1024 "after [expr {[llength $added] - [llength $removed]}] repeaters" $arrivals
}

# NEARER PARENTS
# The register tree's branch points down to its third level all stand west of x = 160 um, because its H-tree
# follows the register clusters, so the north-east corner's leaf buffers and SRAM clock buffers hang on wires
# of 150 to 200 um. The builder's tree for clock gates runs ungated nets of the
# same clock through that corner. A slow load moves to the ungated core_clk net (reached from the port through
# buffers alone, and driving tree cells) that has a pin within 40 um of it and gives it the earliest estimated
# arrival at which no sink behind it comes before the tree's earliest sink. The estimate is the arrival at
# that pin plus 0.25 ps per um of distance. Loads are tried one at a time, latest sinks first, at most ten, and
# a move is kept when the latest sink behind the load comes at least 1 ps earlier, the tree's latest sink
# comes no later and the spread stays within 82 ps (or within the spread before, if wider).
if {"parents" in $trial} {
  note_setup parents $arrivals
  set spread_limit 82.0
  set ungated {}
  set queue [list [[$block findBTerm core_clk] getNet]]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    set trunk 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set load [$iterm getInst]
      if {[string match ICG* [[$load getMaster] getName]]} {
        set trunk 1
      } elseif {[tree_buffer $load]} {
        set trunk 1
        if {[string match BUF* [[$load getMaster] getName]]} {
          set output [[$load findITerm Y] getNet]
          if {![dict exists $ungated $output]} {
            dict set ungated $output 0
            lappend queue $output
          }
        }
      }
    }
    if {[dict exists $ungated $net]} {
      dict set ungated $net $trunk
    }
  }
  set pins {}
  dict for {net trunk} $ungated {
    if {!$trunk} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend pins [list $net {*}[center_of [$iterm getInst]] [get_property [pin_of $iterm] arrival_max_rise]]
      }
    }
  }

  set loads {}
  foreach entry $slow_nets {
    lassign $entry driver net slow
    foreach iterm $slow {
      if {[tree_buffer [$iterm getInst]]} {
        set behind [sinks_below [$iterm getInst] $arrivals]
        lappend loads [list $iterm $net $behind [latest_of $behind $arrivals]]
      }
    }
  }
  set moved 0
  set tried 0
  foreach entry [lsort -real -index 3 -decreasing $loads] {
    if {[incr tried] > 10} {
      break
    }
    lassign $entry iterm old_net behind before
    set old_net [$iterm getNet]
    lassign [spread_of $arrivals] earliest latest
    set allowed [expr {max($spread_limit, $latest - $earliest)}]
    set first [tcl::mathfunc::min {*}[lmap sink $behind { dict get $arrivals $sink }]]
    set now [get_property [pin_of $iterm] arrival_max_rise]
    set below [dict create [[[$iterm getInst] findITerm Y] getNet] 1]
    set queue [dict keys $below]
    while {[llength $queue]} {
      set queue [lassign $queue net]
      foreach load [$net getITerms] {
        if {[$load isInputSignal] && [tree_buffer [$load getInst]]} {
          set output [[[$load getInst] findITerm Y] getNet]
          if {![dict exists $below $output]} {
            dict set below $output 1
            lappend queue $output
          }
        }
      }
    }
    lassign [center_of [$iterm getInst]] x y
    set best ""
    foreach pin $pins {
      lassign $pin net pin_x pin_y arrival
      if {$net eq $old_net || [dict exists $below $net]} {
        continue
      }
      set distance [expr {double(abs($pin_x - $x) + abs($pin_y - $y)) / $dbu}]
      if {$distance > 40.0} {
        continue
      }
      set shift [expr {$arrival + 0.25 * $distance - $now}]
      if {$shift <= -1.0 && $first + $shift >= $earliest && ($best eq "" || $shift < $best_shift)} {
        set best $net
        set best_shift $shift
      }
    }
    if {$best eq ""} {
      utl::info FLW 1034 [format "%s: no nearer parent (latest sink behind it %.1f ps)." \
        [[$iterm getInst] getName] $before]
      continue
    }
    route_changes {
      $iterm disconnect
      $iterm connect $best
    }
    set measured [sink_arrivals $sinks]
    lassign [spread_of $measured] low high
    set after [latest_of $behind $measured]
    set kept [expr {$after <= $before - 1.0 && $high <= $latest + 0.5 && $high - $low <= $allowed + 0.5}]
    if {$kept && [llength [set losses [setup_losses 1]]] > 0} {
      report_losses [[$iterm getInst] getName] $losses
      set kept 0
    }
    utl::info FLW 1035 [format "%s %s from %s to %s (estimated %.1f ps): latest sink behind it %.1f ps, %.1f ps\
      moved; sinks from %.1f to %.1f ps." [expr {$kept ? "Moved" : "Left"}] [[$iterm getInst] getName] \
      [$old_net getName] [$best getName] $best_shift $before $after $low $high]
    if {$kept} {
      incr moved
      set arrivals $measured
    } else {
      route_changes {
        $iterm disconnect
        $iterm connect $old_net
      }
      set arrivals [sink_arrivals $sinks]
    }
  }
  report_arrivals 1036 "after moving $moved loads to nearer parents" $arrivals
}

# PULLED BUFFERS
# After the moves above, the clock buffers of bank 2's and bank 3's SRAMs still hung 86 and 112 um from their
# driver clkbuf_4_14__f_core_clk_regs, and the SRAMs were the latest sinks (trial parents gates takeout). A
# tree buffer whose output has a single load and whose input sees more than 70 ps of slew moves halfway toward
# its driver, so that it drives half of the way alone and its driver's net gets shorter. All move in one step,
# and a buffer goes back unless the latest sink behind it comes at least 1 ps earlier.
if {"pull" in $trial} {
  note_setup pull $arrivals
  set moves {}
  foreach inst [$block getInsts] {
    if {![tree_buffer $inst]} {
      continue
    }
    set loads 0
    foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
      incr loads [$iterm isInputSignal]
    }
    set input [$inst findITerm A]
    set driver [driver_of [$input getNet]]
    if {$loads != 1 || $driver eq "" || [get_property [pin_of $input] slew_max_rise] <= $slew_limit} {
      continue
    }
    set behind [sinks_below $inst $arrivals]
    if {[llength $behind] > 0} {
      lassign [center_of $inst] x y
      lassign [center_of $driver] driver_x driver_y
      lappend moves [list $inst [expr {($x + $driver_x) / 2 - [[$inst getMaster] getWidth] / 2}] \
        [expr {($y + $driver_y) / 2 - [[$inst getMaster] getHeight] / 2}] [$inst getLocation] $driver $behind \
        [latest_of $behind $arrivals]]
    }
  }
  lassign [place_on_trial $moves $sinks 1.0] arrivals back measured
  foreach move $moves {
    lassign $move inst x y location driver behind before
    utl::info FLW 1037 [format "%s %s toward %s (%d sinks): latest sink behind it %.1f ps, %.1f ps moved." \
      [expr {$move in $back ? "Put back" : "Moved"}] [$inst getName] [$driver getName] [llength $behind] $before \
      [latest_of $behind $measured]]
  }
  report_arrivals 1038 "after pulling [expr {[llength $moves] - [llength $back]}] buffers toward their drivers" \
    $arrivals
}

# DRIVERS AT THE MIDDLE OF THEIR LOADS
# Pulling the SRAM clock buffers toward their driver made their SRAMs later (trial parents pull gates excess).
# An SRAM clock buffer's own net clocks a sink, so it takes the signal layers and not only M6 and M7, which we
# take to be the reason (its guides were not read). The long wire is kept on the trunk. Here the driver of a
# net that still has a slow load moves to the middle of the bounding box of its loads when it stands more than
# 20 um from it, which shortens its longest branch and lengthens its own input, both trunk nets. All move in
# one step, and a driver goes back unless the latest sink behind it comes at least 1 ps earlier.
if {"centres" in $trial} {
  note_setup centres $arrivals
  set moves {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set driver [driver_of $net]
    if {$driver eq "" || ![tree_buffer $driver] || [driver_of [[$driver findITerm A] getNet]] eq ""} {
      continue
    }
    set slow 0
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set load [$iterm getInst]
      set gate_clock [expr {[string match ICG* [[$load getMaster] getName]] &&
        [[$iterm getMTerm] getName] eq "CLK"}]
      if {!$gate_clock && ![tree_buffer $load]} {
        set xs {}
        break
      }
      lassign [center_of $load] x y
      lappend xs $x
      lappend ys $y
      if {[get_property [pin_of $iterm] slew_max_rise] > $slew_limit} {
        set slow 1
      }
    }
    if {!$slow || [llength $xs] == 0} {
      continue
    }
    set middle_x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
    set middle_y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
    lassign [center_of $driver] x y
    if {abs($middle_x - $x) + abs($middle_y - $y) <= 20 * $dbu} {
      continue
    }
    set behind [sinks_below $driver $arrivals]
    if {[llength $behind] > 0} {
      lappend moves [list $driver [expr {$middle_x - [[$driver getMaster] getWidth] / 2}] \
        [expr {$middle_y - [[$driver getMaster] getHeight] / 2}] [$driver getLocation] $behind \
        [latest_of $behind $arrivals]]
    }
  }
  lassign [place_on_trial $moves $sinks 1.0] arrivals back measured
  foreach move $moves {
    lassign $move driver x y location behind before
    utl::info FLW 1043 [format "%s %s to the middle of its loads (%d sinks): latest sink behind it %.1f ps,\
      %.1f ps moved." [expr {$move in $back ? "Put back" : "Moved"}] [$driver getName] [llength $behind] $before \
      [latest_of $behind $measured]]
  }
  report_arrivals 1044 \
    "after moving [expr {[llength $moves] - [llength $back]}] drivers to the middle of their loads" $arrivals
}

# STRONGER DRIVERS
# A slow net whose loads are all over the limit gets BUFx24 in place of its BUFx12 driver, which halves the
# driver's resistance for about twice its input load. All are swapped in one step, and a driver goes back to
# BUFx12 unless the latest sink behind it comes at least 1 ps earlier.
if {"drivers" in $trial} {
  note_setup drivers $arrivals
  set strong_master [[ord::get_db] findMaster BUFx24_ASAP7_75t_SL]
  set swaps {}
  foreach entry $slow_nets {
    lassign $entry driver net slow behind whole
    if {$whole && [$driver getMaster] eq $tree_master} {
      lappend swaps [list $driver $strong_master $tree_master $behind [latest_of $behind $arrivals]]
    }
  }
  lassign [swap_on_trial $swaps $sinks 1.0] arrivals back measured
  foreach swap $swaps {
    lassign $swap driver strong weak behind before
    utl::info FLW 1032 [format "%s %s (%d sinks): latest sink behind it %.1f ps in BUFx12, %.1f ps in BUFx24." \
      [expr {$swap in $back ? "Kept" : "Upsized"}] [$driver getName] [llength $behind] $before \
      [latest_of $behind $measured]]
  }
  report_arrivals 1033 "after upsizing [expr {[llength $swaps] - [llength $back]}] drivers" $arrivals
}

# GATED SUBTREE ROOTS
# ICGx1 drives the root buffer of its subtree, which the builder places at the middle of the subtree's H-tree.
# On r11 g_lane[1].u_lane/u_window/u_sample_gate/u_icg drove its root buffer 43 um away and took 53 ps at the
# slow corner, where a gate next to its root buffer takes 17 ps. A root buffer more than 10 um from its gate
# moves beside it, so that the buffer drives the long wire. All move in one step, and a buffer goes back unless
# the latest sink behind its gate comes at least 1 ps earlier.
if {"gates" in $trial} {
  note_setup gates $arrivals
  set moves {}
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    set gated [[$inst findITerm GCLK] getNet]
    if {$gated eq "NULL"} {
      continue
    }
    set loads {}
    foreach iterm [$gated getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
    if {[llength $loads] != 1 || ![tree_buffer [[lindex $loads 0] getInst]]} {
      continue
    }
    set root [[lindex $loads 0] getInst]
    lassign [center_of $inst] gate_x gate_y
    lassign [center_of $root] root_x root_y
    if {abs($gate_x - $root_x) + abs($gate_y - $root_y) <= 10 * $dbu} {
      continue
    }
    set behind [sinks_below $inst $arrivals]
    if {[llength $behind] > 0} {
      set box [$inst getBBox]
      lappend moves [list $root [$box xMax] [$box yMin] [$root getLocation] $inst $behind \
        [latest_of $behind $arrivals]]
    }
  }
  lassign [place_on_trial $moves $sinks 1.0] arrivals back measured
  foreach move $moves {
    lassign $move root x y location gate behind before
    utl::info FLW 1025 [format "%s %s beside %s (%d sinks): latest sink behind the gate %.1f ps, %.1f ps moved." \
      [expr {$move in $back ? "Put back" : "Moved"}] [$root getName] [$gate getName] [llength $behind] $before \
      [latest_of $behind $measured]]
  }
  report_arrivals 1026 "after moving [expr {[llength $moves] - [llength $back]}] gated subtree roots" $arrivals
}

# INSERTION-AWARE TAKE-OUT
# The balance step takes out a delay buffer only where the spread of the arrivals narrows, so a buffer ahead
# of the latest sinks stays whenever some other sink is as late. Here the aim is the latest sink: a buffer is
# taken out where the latest sink comes earlier and the spread stays within 82 ps (or within the spread before,
# if wider). On r11 the global route's estimate read 83.4 ps where extraction read 71.4, so 82 ps stands for
# the 70 ps design target. Candidates are the delay buffers of core_clk's tree and every tree buffer that
# drives a single tree buffer or clock gate, such as the register tree's root buffer. Each is tried as in the
# balance step, best estimate first, and kept if the measured latest sink comes at least 1 ps earlier within
# the spread allowed. At most twelve are tried.
if {"takeout" in $trial} {
  note_setup takeout $arrivals
  set candidates [take_out_candidates $arrivals]
  utl::info FLW 1027 "[dict size $candidates] candidate buffers in core_clk's tree."
  lassign [take_out_on_trial latest $candidates $arrivals $sinks] arrivals removed
  report_arrivals 1029 "after taking out [llength $removed] more buffers" $arrivals
}

# TAKE-OUT BY EXCESS
# With two groups of sinks near the top behind different buffers, neither take-out lowers the latest sink,
# so the one above takes none (trial parents gates takeout: the SRAMs of banks 3 and 2 at 367.8 and 366.6 ps,
# the hop scheduler's queue gate at 365.1 ps behind four delay buffers). Here a buffer is taken out where the
# excess of the sinks over 10 ps below the latest (summed in ps) shrinks by at least 10, the latest sink comes
# no later and the spread stays within 82 ps. The threshold follows the latest sink as it comes down.
# Candidates, order and limit are those of the take-out above.
if {"excess" in $trial} {
  note_setup excess $arrivals
  set candidates [take_out_candidates $arrivals]
  utl::info FLW 1040 "[dict size $candidates] candidate buffers in core_clk's tree."
  lassign [take_out_on_trial excess $candidates $arrivals $sinks] arrivals removed
  report_arrivals 1042 "after taking out [llength $removed] buffers by excess" $arrivals
}

# LATEST SINKS
# On r13 the latest sinks were the leaves of one gated subtree in lane 0 (stage 2 twiddle pairs), 352.4 ps on
# the estimate and 336.1 ps extracted, against the design target of 335 ps. On their path the slowest stage
# was delaybuf_8_core_clk, a delay buffer that drives ten loads (50 fF, 50 ps at the slow corner). Each BUFx12
# ahead of the sinks within 3 ps of the latest tries BUFx24, slowest first: the swap stays where the latest
# sink comes at least 0.5 ps earlier and the spread does not widen; otherwise the buffer goes back and every
# cell that the legalizer moved returns to where it stood. At most eight are tried.
if {"upsize" in $trial} {
  note_setup upsize $arrivals
  set strong_master [[ord::get_db] findMaster BUFx24_ASAP7_75t_SL]
  lassign [spread_of $arrivals] earliest latest
  set candidates {}
  foreach inst [$block getInsts] {
    if {[$inst getMaster] ne $tree_master || ![tree_buffer $inst]} {
      continue
    }
    set behind [sinks_below $inst $arrivals]
    if {[llength $behind] > 0 && [latest_of $behind $arrivals] >= $latest - 3.0} {
      lappend candidates [list $inst [buffer_delay $inst] [llength $behind]]
    }
  }
  set upsized 0
  foreach candidate [lrange [lsort -real -index 1 -decreasing $candidates] 0 7] {
    lassign $candidate inst delay count
    lassign [spread_of $arrivals] earliest latest
    set placed {}
    foreach other [$block getInsts] {
      dict set placed $other [$other getLocation]
    }
    route_changes {
      $inst swapMaster $strong_master
      detailed_placement
      check_placement -verbose
    }
    set measured [sink_arrivals $sinks]
    lassign [spread_of $measured] low high
    set kept [expr {$high <= $latest - 0.5 && $high - $low <= $latest - $earliest + 0.5}]
    if {$kept && [llength [set losses [setup_losses 1]]] > 0} {
      report_losses [$inst getName] $losses
      set kept 0
    }
    utl::info FLW 1045 [format "%s %s (%.1f ps, %d sinks behind it): sinks from %.1f to %.1f ps in BUFx24." \
      [expr {$kept ? "Upsized" : "Kept"}] [$inst getName] $delay $count $low $high]
    if {$kept} {
      incr upsized
      set arrivals $measured
      continue
    }
    route_changes {
      $inst swapMaster $tree_master
      dict for {other location} $placed {
        if {[$other getLocation] ne $location} {
          $other setLocation {*}$location
        }
      }
    }
    set arrivals [sink_arrivals $sinks]
  }
  report_arrivals 1046 "after upsizing $upsized buffers ahead of the latest sinks" $arrivals
}

# EARLY LEAVES
# The excess step brings the earliest sinks forward with the latest (on r13, front-end registers at 277.8 ps
# on the estimate and 261.5 ps extracted, 74.6 ps of skew against the design target of 70 ps). The drivers of
# leaf nets whose earliest sink comes more than 67 ps before the latest, and whose latest stays 20 ps clear of
# it, take the same cell at a slower threshold voltage, which needs no new placement or routing. A swap stays
# where the earliest sink behind it comes at least 0.5 ps later and its latest stays 5 ps clear of the tree's
# latest; a round is undone unless the spread narrows.
if {"lift" in $trial} {
  note_setup lift $arrivals
  set spread_target 67.0
  foreach {from to} {SL R R L} {
    lassign [spread_of $arrivals] earliest latest
    if {$latest - $earliest <= $spread_target} {
      break
    }
    set floor [expr {$latest - $spread_target}]
    set swaps {}
    set drivers {}
    dict for {iterm arrival} $arrivals {
      if {$arrival >= $floor} {
        continue
      }
      set driver [driver_of [$iterm getNet]]
      if {$driver eq "" || [dict exists $drivers $driver]} {
        continue
      }
      dict set drivers $driver 1
      set name [[$driver getMaster] getName]
      if {![regexp {^(BUF|ICG)} $name] || ![regsub "_ASAP7_75t_$from\$" $name "_ASAP7_75t_$to" slower]} {
        continue
      }
      set master [[ord::get_db] findMaster $slower]
      set behind [sinks_below $driver $arrivals]
      if {$master eq "NULL" || [llength $behind] == 0 || [latest_of $behind $arrivals] > $latest - 20.0} {
        continue
      }
      set first [tcl::mathfunc::min {*}[lmap sink $behind { dict get $arrivals $sink }]]
      lappend swaps [list $driver [$driver getMaster] $master $behind $first]
    }
    if {[llength $swaps] == 0} {
      break
    }
    route_changes {
      foreach swap $swaps {
        [lindex $swap 0] swapMaster [lindex $swap 2]
      }
    }
    set measured [sink_arrivals $sinks]
    set applied $measured
    set back {}
    foreach swap $swaps {
      lassign $swap driver master slower behind before
      set after [tcl::mathfunc::min {*}[lmap sink $behind { dict get $measured $sink }]]
      if {$after < $before + 0.5 || [latest_of $behind $measured] > $latest - 5.0} {
        lappend back $swap
      }
    }
    lappend back {*}[guarded $swaps $back [setup_losses 0]]
    if {[llength $back] > 0} {
      route_changes {
        foreach swap $back {
          [lindex $swap 0] swapMaster [lindex $swap 1]
        }
      }
      set measured [sink_arrivals $sinks]
    }
    lassign [spread_of $measured] low high
    if {$high - $low > $latest - $earliest - 0.5 || $high > $latest + 0.5} {
      route_changes {
        foreach swap $swaps {
          [lindex $swap 0] swapMaster [lindex $swap 1]
        }
      }
      set measured [sink_arrivals $sinks]
      set back $swaps
    }
    foreach swap $swaps {
      lassign $swap driver master slower behind before
      utl::info FLW 1047 [format "%s %s (%s, %d sinks): earliest sink behind it %.1f ps, %.1f ps in %s." \
        [expr {$swap in $back ? "Kept" : "Slowed"}] [$driver getName] [$master getName] [llength $behind] \
        $before [tcl::mathfunc::min {*}[lmap sink $behind { dict get $applied $sink }]] [$slower getName]]
    }
    set arrivals $measured
    report_arrivals 1048 "after [expr {[llength $swaps] - [llength $back]}] leaf drivers from $from to $to" \
      $arrivals
  }
}

if {$::setup_guard(on)} {
  utl::info FLW 1019 [format "Setup guard: %d changes put back, %d endpoints read again, %.1f s in all." \
    $::setup_guard(put_back) $::setup_guard(reads) [expr {$::setup_guard(time) / 1000.0}]]
}

# The latest leaf nets, for the record.
set by_net {}
dict for {iterm arrival} $arrivals {
  set name [[$iterm getNet] getName]
  if {![dict exists $by_net $name] || $arrival > [dict get $by_net $name]} {
    dict set by_net $name $arrival
  }
}
foreach {name arrival} [lrange [lsort -real -stride 2 -index 1 -decreasing $by_net] 0 39] {
  utl::info FLW 1030 [format "Late leaf net %s: %.1f ps." $name $arrival]
}
report_wns
report_worst_slack -min

# PARASITICS STATE
# As at the end of the balance step, an estimate from placement clears the estimator's invalidated nets.
estimate_parasitics -placement
