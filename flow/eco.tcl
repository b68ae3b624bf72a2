# ECO ON THE ROUTED DATABASE
# Runs after fill on 5_route.odb. It mends what extracted parasitics show and the estimate at global route did
# not: hold misses of a few ps at the fast corner (r4: 15 endpoints, -9.2 ps worst), slews over the limit,
# setup below the margin and input ports that reach a register unbuffered. Only new and resized cells move,
# and only the nets on them are routed again. This session ends with the incremental global route and writes
# 5_4_eco_placed.odb; trunk nets whose wires it removed are routed by the trunk stage's rule next, and
# flow/eco_route.tcl routes the rest. The database that the ECO started from stays as 5_route_pre_eco.odb.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
file copy -force $::env(RESULTS_DIR)/5_route.odb $::env(RESULTS_DIR)/5_route_pre_eco.odb
source $::env(MSE_PROJECT_DIR)/flow/padding.tcl
source $::env(MSE_PROJECT_DIR)/flow/clock_nets.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_propagated_clock [all_clocks]

source $::env(MSE_PROJECT_DIR)/flow/eco_common.tcl
eco_extract $::env(RESULTS_DIR)/5_route_pre_eco.odb 5_4_eco_before

# PORT BUDGETS
# The reference register of the port budgets is picked again on the extracted routes, and the stage's SDC is
# written from that pick at the end.
read_flow_sdc
eco_report "Before the ECO"

# STATE BEFORE THE CHANGES
# A cell is known by its location, orientation and layout. The kit's cells of one function and size have one
# layout in all three threshold voltages (their LEF macros differ only in the name and the implant layer), so
# a change of threshold voltage alone moves no cell and routes no net again.
proc cell_state {inst} {
  regsub {_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] {_ASAP7_75t} layout
  return [list [$inst getLocation] [$inst getOrient] $layout]
}
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [cell_state $inst]
}
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}
set pins_before {}
set wired {}
set held {}
foreach net [$block getNets] {
  if {[$net getSigType] in {SIGNAL CLOCK}} {
    dict set pins_before [$net getName] [net_pins $net]
    if {[$net getWire] ne "NULL"} {
      dict set wired [$net getName] 1
    }
    if {[$net getWireType] eq "FIXED"} {
      lappend held [$net getName]
    }
  }
}
remove_fillers
source $::env(MSE_PROJECT_DIR)/flow/global_route_setup.tcl
source $::env(MSE_PROJECT_DIR)/flow/eco_clock.tcl
eco_clock_gates
global_route -start_incremental

# PORT BUFFERS
# Every switching input port drives one buffer, as the electrical check asks. Timing repair after the tree
# can remove the buffer of a scan input (r4: scan_in[6], [7] and [15]).
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$bterm getIoType] ne "INPUT" || [$net getSigType] ne "SIGNAL"} {
    continue
  }
  set sinks [$net getITerms]
  if {[llength $sinks] == 1 && [string match BUF* [[[[lindex $sinks 0] getInst] getMaster] getName]]} {
    continue
  }
  set box [$bterm getBBox]
  set x [expr {double([$box xMin] + [$box xMax]) / 2 / $dbu}]
  set y [expr {double([$box yMin] + [$box yMax]) / 2 / $dbu}]
  insert_buffer -net [$net getName] -buffer_cell BUFx2_ASAP7_75t_R -location [list $x $y] \
    -buffer_name eco_port_[string map {[ _ ] _} [$bterm getName]]
  utl::info FLW 980 "Buffered input port [$bterm getName]."
}

# CLOCK INSERTION DELAY
# Clock gates in SLVT (before the incremental route above) and delay buffers taken out where the latest sinks
# are late (flow/eco_clock.tcl). The constraints are read again afterwards, so that the port budgets'
# reference register follows the tree.
eco_clock_bypass
read_flow_sdc

# LATE CLOCK LEAVES
# The clock report judges core_clk's insertion delay at 350 ps at the slow corner, counted from the pins on
# the port's net. On r9 it read 350.3 ps, at eight registers of clknet_leaf_113_core_clk_regs, whose 30 sinks
# arrived from 339.0 to 350.3 ps behind one BUFx12. A leaf buffer whose latest sink reads 347 ps or more here
# (3 ps below the target, for the difference between this extraction and the report's) takes the next
# stronger buffer, BUFx16f; the legalization and routing below treat it as any resized cell.
set port_arrival ""
foreach iterm [[[$block findBTerm core_clk] getNet] getITerms] {
  set arrival [get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] arrival_max_rise]
  if {$port_arrival eq "" || $arrival < $port_arrival} {
    set port_arrival $arrival
  }
}
set late_leaves {}
foreach pin [all_registers -clock core_clk -clock_pins] {
  set arrival [expr {[get_property $pin arrival_max_rise] - $port_arrival}]
  if {$arrival < 347.0} {
    continue
  }
  set net [[sta::sta_to_db_pin $pin] getNet]
  set driver [$net getFirstOutput]
  if {$driver ne "NULL" && [[[$driver getInst] getMaster] getName] eq "BUFx12_ASAP7_75t_SL"} {
    dict set late_leaves [[$driver getInst] getName] [format %.1f $arrival]
  }
}
set stronger [[ord::get_db] findMaster BUFx16f_ASAP7_75t_SL]
dict for {name arrival} $late_leaves {
  [$block findInst $name] swapMaster $stronger
  utl::info FLW 986 "Leaf buffer $name to BUFx16f (a sink at $arrival ps)."
}

# SLOW CLOCK LEAVES
# Sign-off allows 60 ps of slew at each register clock pin at the typical corner. dev16 read 67.9 ps there at
# registers of clknet_leaf_110_core_clk_regs, one BUFx12 driving 30 registers over 82 um of wire: on the
# sign-off's slow-corner parasitics 30 ps at the buffer's output and up to 70 ps at its farthest registers, so
# the wire made the slew (runs/dev16.rst). A buffer-driven leaf net whose slowest register clock pin reads more
# than 55 ps here (this extraction reads about the sign-off's slow corner, which read 2.5 ps over the typical
# one on dev16) is split as the clock-tree stage splits wide leaf nets: the two-means partition of its
# registers along the longer side, a copy of the driver on the same input net for the second group, and each
# buffer at the middle of its group. Legalization and routing below treat both as new or moved cells; the
# trunk net that feeds them is routed again by the trunk stage's rule.
set slow_leaves {}
foreach pin [all_registers -clock_pins] {
  set vertex [lindex [$pin vertices] 0]
  set slew [expr {max([$vertex slew rise max], [$vertex slew fall max]) * 1e12}]
  if {$slew <= 55.0} {
    continue
  }
  set net [[sta::sta_to_db_pin $pin] getNet]
  if {![dict exists $slow_leaves [$net getName]] || [dict get $slow_leaves [$net getName]] < $slew} {
    dict set slow_leaves [$net getName] $slew
  }
}
dict for {name slew} $slow_leaves {
  set net [$block findNet $name]
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
    utl::warn FLW 1350 [format "Leaf net %s reads %.1f ps at a register clock pin, and no buffer drives it: not\
      split." $name $slew]
    continue
  }
  set driver [$driver getInst]
  set registers {}
  set points {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    if {![get_property $pin is_register_clock]} {
      continue
    }
    lappend registers $iterm
    set box [$iterm getBBox]
    lappend points [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  set xs [lmap point $points { lindex $point 0 }]
  set ys [lmap point $points { lindex $point 1 }]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  lassign [two_means $points [expr {$width >= $height ? 0 : 1}]] sides seeds
  set second [lsearch -all -exact $sides 1]
  if {[llength $second] == 0 || [llength $second] == [llength $points]} {
    utl::warn FLW 1351 [format "Leaf net %s reads %.1f ps, and its registers do not part in two: not split." \
      $name $slew]
    continue
  }
  lassign [split_net $driver $net [lmap i $second { lindex $registers $i }]] buffer half
  foreach inst [list $driver $buffer] seed $seeds {
    lassign $seed x y
    $inst setLocation [expr {$x - [[$inst getMaster] getWidth] / 2}] [expr {$y - [[$inst getMaster] getHeight] / 2}]
    $inst setPlacementStatus PLACED
  }
  utl::info FLW 1352 [format "Split %s (%.1f ps; %.1f x %.1f um): %d of %d registers onto %s." $name $slew \
    [expr {double($width) / $dbu}] [expr {double($height) / $dbu}] [llength $second] [llength $registers] \
    [$half getName]]
}

# DESIGN RULES AND TIMING
# The hold margin covers the difference between this extraction and the sign-off's timing of the same routes.
set_dont_use $::env(DONT_USE_CELLS)
repair_design -slew_margin 10

# SETUP MARGIN
# Routed figures of one commit have differed between machines by 5.9 ps of setup slack, so setup is repaired
# to 12 ps on these parasitics, which equal the sign-off's (r14: +9.3 ps here and at sign-off). Hold repair
# follows and keeps that margin.
repair_timing -setup -setup_margin 12

# INPUT HOLD
# With both corners loaded, this session picks the reference register nearest the mean at both at once, where
# sign-off picks it at each corner alone, and an input path's hold rests on that register alone. On r13 the
# two picks' early arrivals differed by 0.6 ps at the fast corner, so input paths are repaired with their data
# 1 ps early, and the budgets go back afterwards.
set early_inputs [list $core_outside $csi_inputs $core_outside $core_scan_in \
  $fabric_outside [get_ports {m_spec_tready scan_in[15]}]]
foreach {outside ports} $early_inputs {
  set_input_delay {*}$outside -min -1 $ports
}
repair_timing -hold -hold_margin 5 -setup_margin 12
foreach {outside ports} $early_inputs {
  set_input_delay {*}$outside -min 0 $ports
}

# LEGALIZATION
# Cells that the ECO neither added, resized nor moved are locked while the others are legalized.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name]
      && [dict get $before $name] eq [cell_state $inst]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]
      || [dict get $before $name] ne [cell_state $inst]} {
    dict set changed $name 1
  }
}
utl::info FLW 981 "The ECO added, resized or moved [dict size $changed] cells."

# NETS ROUTED AGAIN
# A net loses its wires when it gained or lost a pin or one of its cells is new, moved or resized. The
# other wires stay as the route stage drew them. The global router itself removes the wires of each net that
# it routes again inside the incremental window, and the repairs make it do so before this point (on r10's
# input the hold repair took the wires of all 26 such nets), so the log counts those nets apart.
set removed 0
set dropped 0
set unwired 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {SIGNAL CLOCK}} {
    continue
  }
  set name [$net getName]
  set dirty [expr {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]}]
  foreach iterm [$net getITerms] {
    if {[dict exists $changed [[$iterm getInst] getName]]} {
      set dirty 1
    }
  }
  if {!$dirty} {
    continue
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr removed
  } elseif {[dict exists $wired $name]} {
    incr dropped
  } else {
    incr unwired
  }
}
utl::info FLW 982 "[expr {$removed + $dropped + $unwired}] nets are routed again: the ECO removed the wires of\
  $removed, the global router those of $dropped, and $unwired had none (new or unrouted nets)."
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/5_4_eco_congestion.rpt

# HELD TRUNK NETS
# The trunk stage's wiring is held FIXED, and a trunk net loses it only when one of its cells changed (a late
# leaf buffer). Such nets are listed for the trunk stage's rule, which routes them in a process of its own.
set trunks_again {}
foreach name $held {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    # The output net of a delay buffer that the ECO took out.
    continue
  }
  if {[$net getWire] eq "NULL"} {
    lappend trunks_again $name
  }
}
set channel [open $::env(RESULTS_DIR)/5_4_eco_trunks.txt w]
if {[llength $trunks_again]} {
  puts $channel [join $trunks_again \n]
}
close $channel
utl::info FLW 987 "[llength $trunks_again] of [llength $held] held trunk nets are routed again by the trunk stage."
orfs_write_db $::env(RESULTS_DIR)/5_4_eco_placed.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/5_route.sdc
