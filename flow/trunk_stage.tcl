source $::env(MSE_PROJECT_DIR)/flow/trunk_common.tcl

proc setting {name default} {
  return [expr {[info exists ::env($name)] && $::env($name) ne "" ? $::env($name) : $default}]
}
set step [setting TRUNK_STEP driver]
set work [setting TRUNK_STAGE_WORK $::env(RESULTS_DIR)/5_1_trunk]

set window_gap 0.1 ;# um between touching windows of one net
set placeholder_name trunk_stage_ports

switch -- $step {
  driver {
    # The ECO runs the stage on its own database with TRUNK_STAGE_INPUT and TRUNK_STAGE_OUTPUT (database files),
    # TRUNK_STAGE_NETS (a file of trunk net names, one a line) and its own TRUNK_STAGE_WORK and TRUNK_STAGE_LOGS
    # folders. Those nets lose their wiring and are routed by the same rule, and every other net is held.
    set input [setting TRUNK_STAGE_INPUT $::env(RESULTS_DIR)/5_1_grt.odb]
    set output [setting TRUNK_STAGE_OUTPUT $::env(RESULTS_DIR)/5_1_trunk.odb]
    set logs [setting TRUNK_STAGE_LOGS $::env(LOG_DIR)/5_1_trunk]
    # TRUNK_STAGE_RESUME names the last first-pass group whose database is kept in the work folder
    # (pass1_group4): a run that stopped after it goes on from there with the same scope and groups.
    set resume [setting TRUNK_STAGE_RESUME ""]
    if {$resume eq ""} {
      file delete -force $work $logs
    } elseif {![regexp {^pass1_group([0-9]+)$} $resume - resume_group] || ![file exists $work/$resume.odb]} {
      utl::error FLW 1324 "TRUNK_STAGE_RESUME=$resume names no kept first-pass group database in $work."
    }
    file mkdir $work $logs
    set ::env(TRUNK_STAGE_WORK) $work
    set script [file normalize [info script]]
    set start [clock seconds]

    # Each step is an OpenROAD process of its own, because a second detailed_route in one session keeps the
    # router's view of the design from the first (DRT-0104 on a port made again).
    proc run_step {tag step input output {pass ""} {group ""}} {
      global work logs script
      set ::env(TRUNK_STEP) $step
      set ::env(TRUNK_STEP_INPUT) $input
      set ::env(TRUNK_STEP_OUTPUT) $output
      set ::env(TRUNK_PASS) $pass
      set ::env(TRUNK_GROUP) $group
      if {[catch {exec /usr/bin/time -o $work/$tag.time -f "%e %M" {*}$::env(OPENROAD_CMD) -no_splash $script \
            >& $logs/$tag.log} message]} {
        puts [exec tail -n 20 $logs/$tag.log]
        utl::error FLW 1310 "Trunk step $tag failed (log $logs/$tag.log): [lindex [split $message \n] end]"
      }
      lassign [split [string trim [lindex [read_lines $work/$tag.time] end]]] seconds kilobytes
      return [list [expr {round($seconds)}] [format %.1f [expr {$kilobytes / 1048576.0}]]]
    }

    if {$resume eq ""} {
      lassign [run_step scope scope $input $work/scope.odb] seconds memory
      utl::info FLW 1311 "Scope: [lindex [read_lines $work/scope.txt] 0], $seconds s, peak $memory GB."
      set database $work/scope.odb
    } else {
      utl::info FLW 1311 "Scope: [lindex [read_lines $work/scope.txt] 0], kept from the stopped run;\
        resumed after $resume."
      set database $work/$resume.odb
    }
    set summary {}
    set redo {}
    foreach pass {1 2} {
      if {$pass == 2} {
        if {[llength $redo] == 0} {
          break
        }
        write_lines $work/pass2.nets $redo
        lassign [run_step regroup regroup $database $work/regroup.odb 2] seconds memory
        utl::info FLW 1312 "Second pass: [lindex [read_lines $work/regroup.txt] 0], $seconds s, peak $memory GB."
        file delete $database
        set database $work/regroup.odb
      }
      set groups [read_lines $work/pass$pass.groups]
      for {set k 0} {$k < [llength $groups]} {incr k} {
        set tag pass${pass}_group$k
        if {$pass == 1 && $resume ne "" && $k <= $resume_group} {
          set line "Pass $pass group $k: [lindex [read_lines $work/$tag.txt] 0], process\
            [expr {round([lindex [split [lindex [read_lines $work/$tag.time] end]] 0])}] s (stopped run)."
        } else {
          lassign [run_step $tag group $database $work/$tag.odb $pass $k] seconds memory
          set line "Pass $pass group $k: [lindex [read_lines $work/$tag.txt] 0], process $seconds s, peak $memory\
            GB."
          file delete $database
          set database $work/$tag.odb
        }
        utl::info FLW 1313 $line
        lappend summary $line
        # Nets with wires outside their own windows, and nets that the group step ripped up because they
        # took part in a violation, are routed again in the second pass.
        set again [lmap wire [read_lines $work/$tag.remaining] {lindex $wire 0}]
        if {[file exists $work/$tag.redo]} {
          lappend again {*}[read_lines $work/$tag.redo]
        }
        foreach name $again {
          if {$pass == 1 && $name ni $redo} {
            lappend redo $name
          }
        }
      }
    }

    lassign [run_step restore restore $database $output] seconds memory
    file delete $database
    foreach line $summary {
      utl::info FLW 1314 $line
    }
    foreach line [read_lines $work/restore.txt] {
      utl::info FLW 1315 $line
    }
    utl::info FLW 1316 "Trunk stage took [expr {[clock seconds] - $start}] s, restore $seconds s at peak $memory GB."
  }

  scope {
    read_db $::env(TRUNK_STEP_INPUT)
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set trunk_names {}
    foreach net [trunk_nets $block] {
      lappend trunk_names [$net getName]
    }
    write_lines $work/trunks.txt $trunk_names
    set is_trunk {}
    foreach name $trunk_names {
      dict set is_trunk $name 1
    }
    if {[info exists ::env(TRUNK_STAGE_NETS)] && $::env(TRUNK_STAGE_NETS) ne ""} {
      set names {}
      foreach name [read_lines $::env(TRUNK_STAGE_NETS)] {
        set name [string trim $name]
        if {$name eq ""} {
          continue
        }
        if {![dict exists $is_trunk $name]} {
          utl::error FLW 1317 "$name in $::env(TRUNK_STAGE_NETS) is not a trunk net."
        }
        lappend names $name
      }
    } else {
      set names $trunk_names
    }
    write_lines $work/route.txt $names
    write_connections $block $work/connections_before.txt

    # Nets to route
    foreach name $names {
      set net [$block findNet $name]
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      $net setWireType NONE
    }

    # Other nets off the route
    set placeholder [odb::dbNet_create $block $placeholder_name]
    $placeholder setSpecial
    set moved {}
    foreach bterm [$block getBTerms] {
      set net [$bterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [dict exists $is_trunk [$net getName]]} {
        continue
      }
      lappend moved [list port [$bterm getName] [$net getName]]
      $bterm disconnectDbNet
      $bterm connect $placeholder
    }
    foreach net [$block getNets] {
      if {[$net getSigType] in {POWER GROUND} || [$net isSpecial] || [dict exists $is_trunk [$net getName]]} {
        continue
      }
      foreach iterm [$net getITerms] {
        lappend moved [list pin [[$iterm getInst] getName] [[$iterm getMTerm] getName] [$net getName]]
        $iterm disconnectDbNet
      }
    }
    write_lines $work/pins.txt $moved

    # Groups with the guide rule
    set windows [net_windows $block $names $window_gap]
    set areas {}
    foreach name $names {
      set boxes {}
      foreach guide [[$block findNet $name] getGuides] {
        set box [$guide getBox]
        lappend boxes [grow_box [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] $dbu]
      }
      dict set areas $name $boxes
    }
    set groups [window_groups $windows $areas [expr {2 * $dbu}]]
    write_lines $work/pass1.groups $groups
    write_lines $work/scope.txt [list "[llength $names] of [llength $trunk_names] trunk nets to route in\
      [llength $groups] groups of [join [lmap group $groups {llength $group}] {, }] nets,\
      [llength $moved] pins and ports of other nets taken off"]
    write_db $::env(TRUNK_STEP_OUTPUT)
  }

  regroup {
    # Nets with wires outside their own windows after the first pass are ripped up and grouped again, so that
    # no net shares a group with a net that has a window under its first wiring.
    read_db $::env(TRUNK_STEP_INPUT)
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set names [read_lines $work/pass2.nets]
    set areas {}
    foreach name $names {
      set net [$block findNet $name]
      if {[$net getWire] eq "NULL"} {
        # Ripped up by its first-pass group after a violation: its guides stand for the wiring.
        set boxes {}
        foreach guide [$net getGuides] {
          set box [$guide getBox]
          lappend boxes [grow_box [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] $dbu]
        }
        dict set areas $name $boxes
        continue
      }
      dict set areas $name [lmap shape [wire_shapes $net] {grow_box [lrange $shape 1 4] $dbu}]
      odb::dbWire_destroy [$net getWire]
      $net setWireType NONE
    }
    set groups [window_groups [net_windows $block $names $window_gap] $areas [expr {2 * $dbu}]]
    write_lines $work/pass2.groups $groups
    write_lines $work/regroup.txt [list "[llength $names] nets ripped up, [llength $groups] groups of\
      [join [lmap group $groups {llength $group}] {, }] nets"]
    write_db $::env(TRUNK_STEP_OUTPUT)
  }

  group {
    read_db $::env(TRUNK_STEP_INPUT)
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set pass $::env(TRUNK_PASS)
    set k $::env(TRUNK_GROUP)
    set tag pass${pass}_group$k
    set placeholder [$block findNet $placeholder_name]
    set trunk_names [read_lines $work/trunks.txt]
    set is_trunk {}
    foreach name $trunk_names {
      dict set is_trunk $name 1
    }
    set names [lindex [read_lines $work/pass$pass.groups] $k]
    set in_group {}
    set nets {}
    foreach name $names {
      dict set in_group $name 1
      lappend nets [$block findNet $name]
    }

    # Hold zones
    # A held trunk net within 2 um of the group's guides stays FIXED wiring with its pins, so that the router
    # checks every rule against it. Further away the held wiring leaves the nets, and its shapes within 10 um
    # of the guides become obstructions, because FIXED wiring anywhere makes the router sweep the whole die.
    # Wiring of other nets (in the ECO) is handled like a far trunk net, since the ECO's own route repairs it.
    set bin [expr {5 * $dbu}]
    set near_entries {}
    set zone_entries {}
    foreach net $nets {
      foreach guide [$net getGuides] {
        set box [$guide getBox]
        set box [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        lappend near_entries [list [$net getName] [grow_box $box [expr {2 * $dbu}]]]
        lappend zone_entries [list [$net getName] [grow_box $box [expr {10 * $dbu}]]]
      }
    }
    set near_bins [bin_boxes $near_entries $bin]
    set zone_bins [bin_boxes $zone_entries $bin]

    set held {}
    set before {}
    set near 0
    set detached {}
    set parked {}
    set obstructions {}
    foreach net [$block getNets] {
      set name [$net getName]
      if {[$net isSpecial] || [$net getSigType] in {POWER GROUND} || [dict exists $in_group $name]} {
        continue
      }
      set trunk [dict exists $is_trunk $name]
      if {[$net getWire] eq "NULL"} {
        if {$trunk} {
          dict set detached $name [detach_pins $net $placeholder]
        }
        continue
      }
      if {$trunk} {
        lappend held $net
        set shapes [wire_shapes $net]
        dict set before $name $shapes
        set is_near 0
        foreach shape $shapes {
          if {[llength [binned_touching $near_bins $bin [lrange $shape 1 4]]]} {
            set is_near 1
            break
          }
        }
        if {$is_near} {
          incr near
          continue
        }
        dict set detached $name [detach_pins $net $placeholder]
      }
      lappend obstructions {*}[wiring_obstructions $block $net $zone_bins $bin]
      set wire [$net getWire]
      $wire detach
      dict set parked $name $wire
    }
    foreach net $nets {
      if {[$net getWire] ne "NULL"} {
        utl::error FLW 1318 "[$net getName] has wiring before its route."
      }
    }

    # Route
    set windows [net_windows $block $names $window_gap]
    set open [concat {*}[dict values $windows]]
    set die [$block getDieArea]
    set rects [closed_rects [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] $open]
    set closed [close_layers $block {M2 M3 M4 M5} $rects]
    set start [clock seconds]
    detailed_route -droute_end_iter 64 -verbose 1 -output_drc $work/$tag.drc
    set seconds [expr {[clock seconds] - $start}]
    set violations [violation_count $work/$tag.drc]

    # Violations in the first pass
    # A group net named in a violation loses its wiring and goes to the second pass, where it routes with
    # every other trunk net held. A violation that names no net of the group stops the stage.
    set ripped {}
    if {$violations > 0 && $pass == 1} {
      set channel [open $work/$tag.drc]
      set text [read $channel]
      close $channel
      set unnamed 0
      foreach record [lrange [regexp -all -inline -line {^\s*srcs:.*$} $text] 0 end] {
        set named 0
        foreach {- name} [regexp -all -inline {net:(\S+)} $record] {
          if {[dict exists $in_group $name]} {
            set named 1
            if {$name ni $ripped} {
              lappend ripped $name
            }
          }
        }
        if {!$named} {
          incr unnamed
        }
      }
      if {$unnamed == 0 && [llength [regexp -all -inline -line {^\s*srcs:} $text]] == $violations} {
        foreach name $ripped {
          set net [$block findNet $name]
          if {[$net getWire] ne "NULL"} {
            odb::dbWire_destroy [$net getWire]
          }
          $net setWireType NONE
        }
      } else {
        set ripped {}
      }
    }
    write_lines $work/$tag.redo $ripped

    # Held nets back
    foreach obstruction [concat $closed $obstructions] {
      odb::dbObstruction_destroy $obstruction
    }
    set taken 0
    dict for {name wire} $parked {
      set net [$block findNet $name]
      if {[$net getWire] ne "NULL"} {
        incr taken
        odb::dbWire_destroy [$net getWire]
      }
      $wire attach $net
    }
    dict for {name record} $detached {
      attach_pins [$block findNet $name] $record
    }
    set changed 0
    set not_fixed 0
    foreach net $held {
      if {[wire_shapes $net] ne [dict get $before [$net getName]]} {
        incr changed
      }
      if {[$net getWireType] ne "FIXED" || [first_wire_type $net] ne "FIXED"} {
        incr not_fixed
      }
    }

    # Group wiring held
    set unrouted 0
    set encoding {}
    foreach net $nets {
      if {[$net getName] in $ripped} {
        continue
      }
      if {[$net getWire] eq "NULL"} {
        incr unrouted
        continue
      }
      set problem [set_wire_type $net FIXED]
      if {$problem ne ""} {
        lappend encoding "[$net getName]: $problem"
      }
    }
    set remaining [remaining_wires $block $names [net_windows $block $trunk_names] [expr {2 * $dbu}]]
    write_lines $work/$tag.remaining $remaining

    set result "[llength $nets] nets, [llength $held] held ($near near as FIXED wiring,\
      [llength $obstructions] obstructions), route $seconds s, $violations violations, held nets changed\
      $changed, [llength $remaining] wires below M6 outside own windows[expr {[llength $ripped] ?
      ", [llength $ripped] nets of the violations ripped up for the second pass" : ""}]"
    write_lines $work/$tag.txt [list $result]
    if {($violations > 0 && [llength $ripped] == 0) || $changed > 0 || $not_fixed > 0 || $taken > 0
        || $unrouted > 0 || [llength $encoding]} {
      utl::error FLW 1319 "Group $tag: $result, held nets not FIXED $not_fixed, wiring given to held nets\
        $taken, unrouted $unrouted, encoding [expr {[llength $encoding] ? [join $encoding {; }] : {correct}}]."
    }
    write_db $::env(TRUNK_STEP_OUTPUT)
  }

  restore {
    read_db $::env(TRUNK_STEP_INPUT)
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]

    # Connections
    foreach line [read_lines $work/pins.txt] {
      if {[lindex $line 0] eq "port"} {
        lassign $line - port_name net_name
        set bterm [$block findBTerm $port_name]
        $bterm disconnectDbNet
        $bterm connect [$block findNet $net_name]
      } else {
        lassign $line - inst_name term_name net_name
        [[$block findInst $inst_name] findITerm $term_name] connect [$block findNet $net_name]
      }
    }
    set placeholder [$block findNet $placeholder_name]
    if {[llength [$placeholder getBTerms]] || [llength [$placeholder getITerms]]} {
      utl::error FLW 1320 "Pins are left on $placeholder_name."
    }
    odb::dbNet_destroy $placeholder

    # Connection check
    # Every line of the dump must match the input's, but a routed net's wire type.
    write_connections $block $work/connections_after.txt
    set before [read_lines $work/connections_before.txt]
    set after [read_lines $work/connections_after.txt]
    set names [read_lines $work/route.txt]
    set routed {}
    foreach name $names {
      dict set routed $name 1
    }
    set differences 0
    foreach old $before new $after {
      if {$old eq $new} {
        continue
      }
      if {[lindex $old 0] eq "net" && [dict exists $routed [lindex $old 1]]
          && [lreplace $old 4 4] eq [lreplace $new 4 4]} {
        continue
      }
      incr differences
      if {$differences <= 10} {
        utl::warn FLW 1321 "Connection was '$old', now '$new'."
      }
    }
    if {$differences > 0 || [llength $before] != [llength $after]} {
      utl::error FLW 1322 "$differences of [llength $before] connection lines differ after the trunk route\
        ([llength $after] lines now)."
    }

    # Trunk wiring
    set not_fixed 0
    foreach name $names {
      set net [$block findNet $name]
      if {[$net getWire] eq "NULL" || [$net getWireType] ne "FIXED" || [first_wire_type $net] ne "FIXED"} {
        incr not_fixed
      }
    }
    if {$not_fixed > 0} {
      utl::error FLW 1323 "$not_fixed of [llength $names] routed trunk nets are not wired FIXED."
    }
    set trunk_names [read_lines $work/trunks.txt]
    set remaining [remaining_wires $block $trunk_names [net_windows $block $trunk_names] [expr {2 * $dbu}]]
    write_lines $work/remaining.txt $remaining
    set wired_nets [llength [lsort -unique [lmap wire $remaining {lindex $wire 0}]]]
    write_lines $work/restore.txt [list "Connections: [llength $after] lines, equal to the input's but the wire\
      type of [llength $names] routed nets." "Trunk wires below M6 outside their own windows: [llength $remaining]\
      on $wired_nets of [llength $trunk_names] trunk nets (list in [file tail $work]/remaining.txt)."]
    write_db $::env(TRUNK_STEP_OUTPUT)
  }
}
