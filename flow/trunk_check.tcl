# TRUNK RULE CHECK
# The detailed router can leave a rule break between a trunk net that it routes and a held FIXED trunk net and
# count no violation: dev16's sign-off found an M5 corner spacing between clknet_0_u_history/u_bank4/tail_clk
# and u_history/u_bank4/tail_clk, and routing tail_clk again alone with the same hold drew the same shapes
# and again counted 0 (runs/dev16.rst). drt::check_drc on the database finds it. This stage runs that check
# on the trunk stage's database, where only trunk nets are wired, and checks each marker that names a trunk
# net again in a box around it. For each marker that both checks give, it takes one named trunk net (the one
# with fewer pins) off, puts an obstruction on the marker's box and layer so that the new route keeps away
# from the place, and routes the net again by the trunk stage's rule (the stage's own route of given nets). The obstructions are removed and the check runs again, up to three
# rounds; a marker that still names a trunk net then stops the flow. Markers that name no trunk net are
# counted and left to the detailed route and the sign-off. Each check and each route is an OpenROAD process
# of its own.
# Input and output: TRUNK_CHECK_INPUT and TRUNK_CHECK_OUTPUT (databases), its folder TRUNK_CHECK_WORK, logs in
# TRUNK_CHECK_LOGS. The ECO runs it again on the database of its own trunk route, with the trunk nets that it
# routed listed in TRUNK_CHECK_NETS (a file, one name a line): the check then covers those nets' boxes only.
source $::env(MSE_PROJECT_DIR)/flow/trunk_common.tcl

proc check_setting {name default} {
  return [expr {[info exists ::env($name)] && $::env($name) ne "" ? $::env($name) : $default}]
}
set work [check_setting TRUNK_CHECK_WORK $::env(RESULTS_DIR)/5_1_trunk_check]
set rounds 3

# Markers of a check report: type, layer, box (database units) and the names of the nets in its sources.
proc read_markers {report dbu} {
  set markers {}
  set channel [open $report]
  set type ""
  set nets {}
  while {[gets $channel line] >= 0} {
    if {[regexp {^violation type: (.*)$} $line - type]} {
      set nets {}
    } elseif {[regexp {^\s*srcs: (.*)$} $line - sources]} {
      foreach source [split [string trim $sources] " "] {
        if {[string match net:* $source]} {
          lappend nets [string range $source 4 end]
        }
      }
    } elseif {[regexp {^\s*bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} $line \
                - x0 y0 x1 y1 layer]} {
      lappend markers [list $type $layer [lmap value [list $x0 $y0 $x1 $y1] {expr {round($value * $dbu)}}] $nets]
    } elseif {[string trim $line] ne ""} {
      close $channel
      utl::error FLW 1340 "Unread line in $report: $line"
    }
  }
  close $channel
  return $markers
}

switch -- [check_setting TRUNK_CHECK_STEP driver] {
  driver {
    set input [check_setting TRUNK_CHECK_INPUT $::env(RESULTS_DIR)/5_1_trunk.odb]
    set output [check_setting TRUNK_CHECK_OUTPUT $::env(RESULTS_DIR)/5_1_trunk_check.odb]
    set logs [check_setting TRUNK_CHECK_LOGS $::env(LOG_DIR)/5_1_trunk_check]
    file delete -force $work $logs
    file mkdir $work $logs
    set ::env(TRUNK_CHECK_WORK) $work
    set start [clock seconds]
    proc run_process {script log} {
      if {[catch {exec {*}$::env(OPENROAD_CMD) -no_splash $script >& $log} message]} {
        puts [exec tail -n 20 $log]
        utl::error FLW 1345 "[file tail $script] failed (log $log): [lindex [split $message \n] end]"
      }
    }
    set database $input
    for {set round 1} {1} {incr round} {
      set ::env(TRUNK_CHECK_STEP) check
      set ::env(TRUNK_CHECK_ROUND) $round
      set ::env(TRUNK_CHECK_DATABASE) $database
      run_process [info script] $logs/round${round}_check.log
      foreach line [read_lines $work/round$round.txt] {
        utl::info FLW 1342 $line
      }
      if {![file exists $work/round$round.nets]} {
        break
      }
      if {$round >= $rounds} {
        utl::error FLW 1344 "After $rounds rounds, trunk nets still take part in a rule break:\
          [join [read_lines $work/round$round.nets] {, }]."
      }
      set ::env(TRUNK_STAGE_INPUT) $work/round$round.odb
      set ::env(TRUNK_STAGE_OUTPUT) $work/round${round}_routed.odb
      set ::env(TRUNK_STAGE_NETS) $work/round$round.nets
      set ::env(TRUNK_STAGE_WORK) $work/round${round}_stage
      set ::env(TRUNK_STAGE_LOGS) $logs/round${round}_stage
      set ::env(TRUNK_STEP) driver
      run_process $::env(MSE_PROJECT_DIR)/flow/trunk_stage.tcl $logs/round${round}_stage.log
      foreach line [split [exec grep -E {FLW-131[3-6]} $logs/round${round}_stage.log] \n] {
        utl::info FLW 1346 "Round $round: [string trim $line]"
      }
      set database $work/round${round}_routed.odb
    }
    file copy -force $work/round$round.odb $output
    utl::info FLW 1348 "Trunk rule check took [expr {[clock seconds] - $start}] s in $round rounds."
  }

  check {
    # Removes the obstructions of the round before, checks, and for markers that name a trunk net writes the
    # nets to route again and a database with obstructions on the markers' boxes. With none, the database
    # written is the one to keep.
    set round $::env(TRUNK_CHECK_ROUND)
    read_db $::env(TRUNK_CHECK_DATABASE)
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set lines {}
    if {$round > 1} {
      set previous [read_lines $work/round[expr {$round - 1}].boxes]
      set removed 0
      foreach obstruction [$block getObstructions] {
        set bbox [$obstruction getBBox]
        set entry [list [[$bbox getTechLayer] getName] [$bbox xMin] [$bbox yMin] [$bbox xMax] [$bbox yMax]]
        if {$entry in $previous} {
          odb::dbObstruction_destroy $obstruction
          incr removed
        }
      }
      if {$removed != [llength $previous]} {
        utl::error FLW 1347 "Round $round: $removed of [llength $previous] marker obstructions found."
      }
      lappend lines "Round $round: the $removed marker obstructions of round [expr {$round - 1}] removed."
    }
    set is_trunk {}
    foreach net [trunk_nets $block] {
      dict set is_trunk [$net getName] 1
    }
    set seconds [clock seconds]
    if {[check_setting TRUNK_CHECK_NETS ""] eq ""} {
      set report $work/round$round.rpt
      drt::check_drc -output_file $report -marker_name trunk_check
      set count [[$block findMarkerCategory trunk_check] getMarkerCount]
      set markers [read_markers $report $dbu]
      if {[llength $markers] != $count} {
        utl::error FLW 1341 "Round $round: the check counted $count markers and its report lists\
          [llength $markers]."
      }
    } else {
      # In the ECO every other net is wired, so the check covers the box of each listed net's wiring, grown
      # by 1 um, and keeps the markers that name a listed net.
      set listed [read_lines $::env(TRUNK_CHECK_NETS)]
      set markers {}
      set part 0
      foreach name $listed {
        set net [$block findNet $name]
        if {$net eq "NULL" || [$net getWire] eq "NULL"} {
          utl::error FLW 1349 "Round $round: listed trunk net $name is missing or has no wiring."
        }
        set xs {}
        set ys {}
        foreach shape [wire_shapes $net] {
          lassign $shape layer x0 y0 x1 y1
          lappend xs $x0 $x1
          lappend ys $y0 $y1
        }
        set area [grow_box [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] \
          [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]] $dbu]
        set report $work/round${round}_net[incr part].rpt
        drt::check_drc -box $area -output_file $report -marker_name trunk_check_net$part
        foreach marker [read_markers $report $dbu] {
          if {$name in [lindex $marker 3] && $marker ni $markers} {
            lappend markers $marker
          }
        }
      }
    }
    set seconds [expr {[clock seconds] - $seconds}]
    set again {}
    set boxes {}
    set others 0
    set unconfirmed 0
    set index 0
    foreach marker $markers {
      lassign $marker type layer box nets
      set trunks {}
      foreach name $nets {
        if {[dict exists $is_trunk $name] && $name ni $trunks} {
          lappend trunks $name
        }
      }
      if {[llength $trunks] == 0} {
        incr others
        continue
      }
      # The check over the whole die also marks places that a check of a box around them passes: on dev16's
      # trunk database it gave 16 markers, among them a corner spacing between two g_entry clock nets at
      # 167.401 37.896 (M4) that a check of 1 x 1 um around it did not mark and the sign-off did not report.
      # A marker counts when the same check in a box 0.5 um around it marks the same type, layer and nets.
      set near [grow_box $box [expr {$dbu / 2}]]
      set near_report $work/round${round}_marker[incr index].rpt
      drt::check_drc -box $near -output_file $near_report -marker_name trunk_check_$index
      set confirmed 0
      foreach again_marker [read_markers $near_report $dbu] {
        lassign $again_marker again_type again_layer again_box again_nets
        if {$again_type eq $type && $again_layer eq $layer && [lsort $again_nets] eq [lsort $nets]} {
          set confirmed 1
        }
      }
      if {!$confirmed} {
        incr unconfirmed
        lappend lines "Round $round: $type on $layer at\
          [join [lmap v $box {format %.3f [expr {double($v) / $dbu}]}]] between [join $nets {, }] not marked by\
          the check of the box around it."
        continue
      }
      # The trunk net with fewer pins is routed again; the other keeps its wiring.
      set pick ""
      foreach name [lsort $trunks] {
        set pins [llength [[$block findNet $name] getITerms]]
        if {$pick eq "" || $pins < $pick_pins} {
          set pick $name
          set pick_pins $pins
        }
      }
      lappend lines "Round $round: $type on $layer at\
        [join [lmap v $box {format %.3f [expr {double($v) / $dbu}]}]] between [join $nets {, }]; $pick is\
        routed again."
      if {$pick ni $again} {
        lappend again $pick
      }
      # A box of no width or height is grown by one database unit each way.
      lassign $box x0 y0 x1 y1
      if {$x0 == $x1} {
        incr x0 -1
        incr x1
      }
      if {$y0 == $y1} {
        incr y0 -1
        incr y1
      }
      set entry [list $layer $x0 $y0 $x1 $y1]
      if {$entry ni $boxes} {
        lappend boxes $entry
      }
    }
    lappend lines "Round $round: [llength $markers] markers in $seconds s, [expr {[llength $markers] - $others}]\
      naming a trunk net ($unconfirmed of them not marked again in a box around them), $others naming none;\
      [llength $again] trunk nets to route again."
    foreach entry $boxes {
      lassign $entry layer x0 y0 x1 y1
      odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer] $x0 $y0 $x1 $y1
    }
    if {[llength $again]} {
      write_lines $work/round$round.nets $again
      write_lines $work/round$round.boxes $boxes
    }
    write_lines $work/round$round.txt $lines
    write_db $work/round$round.odb
  }
}
