# SETTINGS
set step $::env(VIEWS_CHECK_STEP)
set views $::env(VIEWS_DIR)
set work $::env(VIEWS_CHECK_DIR)
set lef_file $views/mse.lef
if {[info exists ::env(VIEWS_CHECK_LEF)] && $::env(VIEWS_CHECK_LEF) ne ""} {
  set lef_file $::env(VIEWS_CHECK_LEF)
}
set project [file dirname [file dirname [file normalize [info script]]]]
file mkdir $work
set misses 0

# The block is placed 160 M7 pitches (10.24 um) in from the top's edges, so the top's tracks from the
# platform's track file fall on the block's own M6 and M7 tracks, which share that pitch.
set margin_pitches 160
set reserved_every {M6 8 M7 4}

# Model against block: the BUFx4 driver that the SDC puts on every input stands outside the model in the top,
# where it drives the model's lumped pin capacitance instead of the block's port net, and the model's arcs
# were taken at an ideal slew on the pin. On r10 at the slow corner that moved the core_clk arrival by up to
# 8 ps and a data input by 2 ps, so a port path may differ by about 10 ps (1% of the core period).
set model_tolerance 10.0
# Hand-off SDC against block: the same netlist and parasitics, with the reference arrivals written to 1 fs.
set netlist_tolerance 0.5
# The model is fitted to the block at the hand-off SDC's 10 fF output load, so every view is timed again at
# 40 fF, where the model's own load tables decide.
set heavy_load 40.0

proc judge {ok name measured target} {
  global misses
  puts [format "%-4s %-46s %s (target %s)" [expr {$ok ? "PASS" : "MISS"}] $name $measured $target]
  if {!$ok} {
    incr misses
  }
}

# Up to three of a list's items, for a judgement's line.
proc examples {items} {
  if {[llength $items] == 0} {
    return ""
  }
  return " ([join [lrange $items 0 2] {, }][expr {[llength $items] > 3 ? ", ..." : ""}])"
}

proc finish {} {
  global misses step
  if {$misses > 0} {
    puts "VIEWS CHECK $step: $misses misses"
    exit 1
  }
  puts "VIEWS CHECK $step: all items pass"
  exit 0
}

# TOP AROUND THE ABSTRACT
proc read_top {lef_file} {
  global project margin margin_pitches
  read_lef $::env(TECH_LEF)
  read_lef $::env(SC_LEF)
  read_lef $lef_file
  set margin [expr {$margin_pitches * [[[ord::get_db_tech] findLayer M7] getPitch]}]
  read_verilog $project/scripts/views_top.v
  link_design mse_top
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster mse]
  set dbu [$block getDbUnitsPerMicron]
  set width [expr {double([$master getWidth] + 2 * $margin) / $dbu}]
  set height [expr {double([$master getHeight] + 2 * $margin) / $dbu}]
  initialize_floorplan -die_area [list 0 0 $width $height] -core_area [list 0 0 $width $height] \
    -site $::env(PLACE_SITE)
  source $::env(MAKE_TRACKS)
  set inst [$block findInst u_mse]
  $inst setOrient R0
  $inst setOrigin $margin $margin
  $inst setPlacementStatus FIRM
}

# Reserved track centres of a layer, in the top's coordinates: every Nth track from the Nth of the tracks whose
# wire fits inside the block, which are the block's own track grid.
proc reserved_tracks {layer_name} {
  global margin reserved_every
  set block [ord::get_db_block]
  set layer [[ord::get_db_tech] findLayer $layer_name]
  set master [[ord::get_db] findMaster mse]
  set grid [$block findTrackGrid $layer]
  if {[$layer getDirection] eq "VERTICAL"} {
    set tracks [$grid getGridX]
    set size [$master getWidth]
  } else {
    set tracks [$grid getGridY]
    set size [$master getHeight]
  }
  set half_width [expr {[$layer getWidth] / 2}]
  set inside {}
  foreach track $tracks {
    if {$track - $half_width >= $margin && $track + $half_width <= $margin + $size} {
      lappend inside $track
    }
  }
  set every [dict get $reserved_every $layer_name]
  set reserved {}
  for {set i [expr {$every - 1}]} {$i < [llength $inside]} {incr i $every} {
    lappend reserved [lindex $inside $i]
  }
  return $reserved
}

# Only the crossing nets are routed. The block's pins are cut from their nets, so that neither router spends
# time on pin access to them, and the port nets left are made special, which both routers skip.
proc disconnect_block {} {
  set block [ord::get_db_block]
  foreach iterm [[$block findInst u_mse] getITerms] {
    $iterm disconnect
  }
  foreach net [$block getNets] {
    $net setSpecial
  }
}

# Three top nets on each layer, on the reserved tracks a quarter, half and three quarters across the block,
# with their pins on the top's edges in line with the track.
proc crossing_nets {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set nets {}
  foreach layer_name {M6 M7} {
    set layer [[ord::get_db_tech] findLayer $layer_name]
    set width [expr {double([$layer getWidth]) / $dbu}]
    set tracks [reserved_tracks $layer_name]
    foreach fraction {1 2 3} {
      set center [lindex $tracks [expr {$fraction * [llength $tracks] / 4}]]
      set name cross_${layer_name}_$fraction
      set net [odb::dbNet_create $block $name]
      foreach end {a b} type {INPUT OUTPUT} {
        set bterm [odb::dbBTerm_create $net ${name}_$end]
        $bterm setIoType $type
        if {$layer_name eq "M6"} {
          set x [expr {$end eq "a" ? 0.1 : double([$die xMax]) / $dbu - 0.1}]
          place_pin -pin_name ${name}_$end -layer $layer_name -location [list $x [expr {double($center) / $dbu}]] \
            -pin_size [list 0.2 $width]
        } else {
          set y [expr {$end eq "a" ? 0.1 : double([$die yMax]) / $dbu - 0.1}]
          place_pin -pin_name ${name}_$end -layer $layer_name -location [list [expr {double($center) / $dbu}] $y] \
            -pin_size [list $width 0.2]
        }
      }
      lappend nets [list $name $layer_name $center]
    }
  }
  return $nets
}

source [file join [file dirname [info script]] port_figures.tcl]

switch $step {
  layout {
    # ABSTRACT FOR GLOBAL ROUTING
    # The global router merges every obstruction of a block on a layer into one box, which closes the reserved
    # tracks however the abstract draws them. It gets a copy of the abstract without the M6 and M7
    # obstructions, which stand in the top as blockages of their own, rectangle for rectangle. The detailed
    # router of the route step reads the abstract as written.
    set channel [open $lef_file]
    set lef [read $channel]
    close $channel
    set obstructions {}
    set kept ""
    set section ""
    set layer_name ""
    foreach line [split $lef "\n"] {
      if {[regexp {^\s*(OBS|PIN\s+\S+|END(\s+\S+)?)\s*$} $line -> word]} {
        set section [lindex $word 0]
        set layer_name ""
      } elseif {$section eq "OBS" && [regexp {^\s*LAYER\s+(\S+)} $line -> layer_name]} {
        if {$layer_name in {M6 M7}} {
          if {![regexp {^\s*LAYER\s+\S+\s*(DESIGNRULEWIDTH\s+\S+\s*)?;\s*$} $line]} {
            judge 0 "abstract readable" "unread line '$line'" "plain M6 and M7 obstructions"
            finish
          }
          continue
        }
      } elseif {$section eq "OBS" && $layer_name in {M6 M7}} {
        if {![regexp {^\s*RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;\s*$} $line -> x_min y_min x_max y_max]} {
          judge 0 "abstract readable" "unread line '$line'" "plain M6 and M7 obstructions"
          finish
        }
        lappend obstructions [list $layer_name $x_min $y_min $x_max $y_max]
        continue
      }
      append kept "$line\n"
    }
    set routing_lef $work/mse_global_route.lef
    set channel [open $routing_lef w]
    puts -nonewline $channel $kept
    close $channel
    read_top $routing_lef
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set master [[ord::get_db] findMaster mse]
    set width [$master getWidth]
    set height [$master getHeight]

    # PINS AGAINST THE NETLIST
    set netlist_ports {}
    set channel [open $views/mse.v]
    while {[gets $channel line] >= 0} {
      if {[regexp {^\s*(input|output|inout)\s+(\[(\d+):(\d+)\]\s+)?(\S+)\s*;} $line -> direction - high low name]} {
        if {$high eq ""} {
          dict set netlist_ports $name $direction
        } else {
          for {set i [expr {min($low, $high)}]} {$i <= max($low, $high)} {incr i} {
            dict set netlist_ports "$name\[$i\]" $direction
          }
        }
      } elseif {[regexp {^\s*(wire|endmodule)\M} $line] || [regexp {^\s*\S+\s+\S+\s*\($} $line]} {
        break
      }
    }
    close $channel
    set lef_ports {}
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        dict set lef_ports [$mterm getName] [string tolower [$mterm getIoType]]
      }
    }
    set only_lef [lmap name [dict keys $lef_ports] {expr {[dict exists $netlist_ports $name] ? [continue] : $name}}]
    set only_netlist [lmap name [dict keys $netlist_ports] {expr {[dict exists $lef_ports $name] ? [continue] : $name}}]
    set turned {}
    dict for {name direction} $netlist_ports {
      if {[dict exists $lef_ports $name] && [dict get $lef_ports $name] ne $direction} {
        lappend turned $name
      }
    }
    judge [expr {[dict size $netlist_ports] > 0 && [llength $only_lef] + [llength $only_netlist] + [llength $turned] == 0}] \
      "pins of the abstract against mse.v" \
      "[dict size $lef_ports] in the LEF and [dict size $netlist_ports] in mse.v, [llength $only_lef] only in the\
 LEF[examples $only_lef], [llength $only_netlist] only in mse.v[examples $only_netlist], [llength $turned] of\
 another direction[examples $turned]" "the same pins and directions"

    # PINS AGAINST THE PIN SCRIPT
    # Each row of flow/pins.tcl names its pin list, layer and edge. The lists are rebuilt from the script's own
    # lines in a safe interpreter.
    set rows {}
    set script [interp create -safe]
    $script eval {
      proc bus {name width} {
        set bits {}
        for {set i 0} {$i < $width} {incr i} { lappend bits "$name\[$i\]" }
        return $bits
      }
    }
    set channel [open $project/flow/pins.tcl]
    foreach line [split [read $channel] "\n"] {
      if {[regexp {^set (\w+_pins) (\[concat .*\])\s*$} $line -> variable value]} {
        $script eval [list set $variable] $value
      } elseif {[regexp {^place_row \$(\w+) (\S+) (north|south|east|west) } $line -> variable layer_name edge]} {
        lappend rows [list [$script eval [list set $variable]] $layer_name $edge]
      }
    }
    close $channel
    interp delete $script
    set expected {}
    foreach row $rows {
      lassign $row pins layer_name edge
      foreach pin $pins {
        dict set expected $pin [list $layer_name $edge]
      }
    }
    set unplanned [lmap name [dict keys $netlist_ports] {expr {[dict exists $expected $name] ? [continue] : $name}}]
    judge [expr {[llength $rows] > 0 && [llength $unplanned] == 0}] "pins in the pin script" \
      "[llength $rows] rows for [dict size $expected] pins, [llength $unplanned] ports of mse.v in\
 none[examples $unplanned]" "every port in a row"

    set off_edge {}
    set order_breaks {}
    foreach row $rows {
      lassign $row pins layer_name edge
      set positions {}
      foreach pin $pins {
        set mterm [$master findMTerm $pin]
        if {$mterm eq "NULL"} {
          continue
        }
        set on_edge 0
        set off_layer 0
        set where ""
        foreach mpin [$mterm getMPins] {
          foreach box [$mpin getGeometry] {
            if {[[$box getTechLayer] getName] ne $layer_name} {
              set off_layer 1
            }
            set where [format "%s at %.3f %.3f" [[$box getTechLayer] getName] [expr {double([$box xMin]) / $dbu}] \
              [expr {double([$box yMin]) / $dbu}]]
            switch $edge {
              south { set touches [expr {[$box yMin] == 0}] }
              north { set touches [expr {[$box yMax] == $height}] }
              west  { set touches [expr {[$box xMin] == 0}] }
              east  { set touches [expr {[$box xMax] == $width}] }
            }
            set on_edge [expr {$on_edge || $touches}]
            set box_center [expr {$edge in {south north} ? [$box xMin] + [$box xMax] : [$box yMin] + [$box yMax]}]
          }
        }
        if {$off_layer || !$on_edge} {
          lappend off_edge "$pin ($where)"
        }
        lappend positions $box_center
      }
      set rising 0
      set falling 0
      for {set i 1} {$i < [llength $positions]} {incr i} {
        set step_size [expr {[lindex $positions $i] - [lindex $positions [expr {$i - 1}]]}]
        incr rising [expr {$step_size > 0}]
        incr falling [expr {$step_size < 0}]
      }
      if {$rising > 0 && $falling > 0 || $rising + $falling < [llength $positions] - 1} {
        lappend order_breaks "[lindex $pins 0] row"
      }
    }
    judge [expr {[dict size $expected] > 0 && [llength $off_edge] == 0}] "pins on their edge and layer" \
      "[llength $off_edge] off[examples $off_edge]" "every pin on the pin script's edge and layer"
    judge [expr {[llength $rows] > 0 && [llength $order_breaks] == 0}] "pins in the pin script's order" \
      "[llength $order_breaks] rows out of order[examples $order_breaks]" "each row in its order along the edge"

    # RESERVED TRACKS OPEN IN THE ABSTRACT
    # The block keeps nothing within a track's keep-out (the track's wire and the spacing to a wire on the
    # next track), so no obstruction of the abstract may reach into it anywhere along the block.
    foreach layer_name {M6 M7} {
      set layer [[ord::get_db_tech] findLayer $layer_name]
      set vertical [expr {[$layer getDirection] eq "VERTICAL"}]
      set grid [$block findTrackGrid $layer]
      set tracks [expr {$vertical ? [$grid getGridX] : [$grid getGridY]}]
      set reach [expr {[lindex $tracks 1] - [lindex $tracks 0] - [$layer getWidth] / 2}]
      set spans {}
      foreach obstruction $obstructions {
        lassign $obstruction name x_min y_min x_max y_max
        if {$name eq $layer_name} {
          set low [expr {round(($vertical ? $x_min : $y_min) * $dbu) + $margin}]
          set high [expr {round(($vertical ? $x_max : $y_max) * $dbu) + $margin}]
          lappend spans [list $low $high]
        }
      }
      set spans [lsort -integer -index 0 $spans]
      set closed {}
      set reserved [reserved_tracks $layer_name]
      foreach center $reserved {
        foreach span $spans {
          lassign $span low high
          if {$low >= $center + $reach} {
            break
          }
          if {$high > $center - $reach} {
            lappend closed [format "%.3f um" [expr {double($center - $margin) / $dbu}]]
            break
          }
        }
      }
      judge [expr {[llength $reserved] > 0 && [llength $spans] > 0 && [llength $closed] == 0}] \
        "reserved $layer_name tracks open in the abstract" \
        [format "%d of %d closed%s, keep-out %.3f um each side" [llength $closed] [llength $reserved] \
          [examples $closed] [expr {double($reach) / $dbu}]] "none closed"
    }

    # GLOBAL ROUTE OF THE CROSSING NETS
    foreach obstruction $obstructions {
      lassign $obstruction layer_name x_min y_min x_max y_max
      odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer_name] \
        {*}[lmap value [list $x_min $y_min $x_max $y_max] {expr {round($value * $dbu) + $margin}}]
    }
    disconnect_block
    crossing_nets
    set_routing_layers -signal M6-M7
    if {[catch {global_route} message]} {
      judge 0 "global route of the crossing nets" "failed: $message" "routed"
    } else {
      write_guides $work/crossing.guide
      judge 1 "global route of the crossing nets" "guides in $work/crossing.guide" "routed"
    }
    finish
  }

  route {
    # DETAILED ROUTE OF THE CROSSING NETS
    read_top $lef_file
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set inst [$block findInst u_mse]
    set box [$inst getBBox]
    disconnect_block
    set crossing [crossing_nets]
    set_routing_layers -signal M6-M7
    if {![file readable $work/crossing.guide]} {
      judge 0 "guides of the crossing nets" "no $work/crossing.guide" "written by the layout step"
      finish
    }
    read_guides $work/crossing.guide

    # Four rounds settle a clean route; violations left after them stand as misses.
    set report $work/crossing_drc.rpt
    file delete $report
    if {[catch {detailed_route -output_drc $report -droute_end_iter 4} message]} {
      judge 0 "detailed route of the crossing nets" "failed: $message" "routed"
      finish
    }
    if {![file exists $report]} {
      judge 0 "crossing nets free of routing violations" "no report from the detailed router" 0
      finish
    }
    set channel [open $report]
    set violations [regexp -all {violation type} [read $channel]]
    close $channel
    judge [expr {$violations == 0}] "crossing nets free of routing violations" "$violations" 0

    set reserved [dict create M6 [reserved_tracks M6] M7 [reserved_tracks M7]]
    foreach net_info $crossing {
      lassign $net_info name layer_name center
      set net [$block findNet $name]
      set vertical [expr {$layer_name eq "M7"}]
      set crossings {}
      set off_track 0
      if {[$net getWire] ne "NULL"} {
        set paths [odb::dbWirePathItr]
        set path [odb::dbWirePath]
        set path_shape [odb::dbWirePathShape]
        $paths begin [$net getWire]
        while {[$paths getNextPath $path]} {
          while {[$paths getNextShape $path_shape]} {
            set shape [$path_shape cget -shape]
            if {[$shape isVia]} {
              continue
            }
            set shape_layer [[$shape getTechLayer] getName]
            if {[$shape xMax] <= [$box xMin] || [$shape xMin] >= [$box xMax] || [$shape yMax] <= [$box yMin] \
                || [$shape yMin] >= [$box yMax]} {
              continue
            }
            set line [expr {$shape_layer eq "M7" ? ([$shape xMin] + [$shape xMax]) / 2 : ([$shape yMin] + [$shape yMax]) / 2}]
            if {$shape_layer ni {M6 M7} || $line ni [dict get $reserved $shape_layer]} {
              incr off_track
            } elseif {$shape_layer eq $layer_name && ($vertical ? [$shape yMin] <= [$box yMin] && [$shape yMax] >= [$box yMax] \
                : [$shape xMin] <= [$box xMin] && [$shape xMax] >= [$box xMax])} {
              lappend crossings [format "%.3f" [expr {double($line - ($vertical ? [$box xMin] : [$box yMin])) / $dbu}]]
            }
          }
        }
      }
      judge [expr {[llength $crossings] > 0 && $off_track == 0}] "$name across the block on a reserved track" \
        [format "crosses %s (pins at %.3f um), %d shapes over the block off the reserved tracks" \
          [expr {[llength $crossings] ? "at [join $crossings ,] um" : "nowhere"}] \
          [expr {double($center - ($vertical ? [$box xMin] : [$box yMin])) / $dbu}] $off_track] \
        "one $layer_name shape across the block on a reserved track, none off"
    }
    finish
  }

  block {
    # BLOCK'S OWN TIMING
    set corner $::env(VIEWS_CORNER)
    read_final_block $corner
    write_figures [load_figures [list $heavy_load] _heavy $::env(RESULTS_DIR)/6_final.spef] $work/block_$corner.txt
    puts "views check: port paths of 6_final.odb at the $corner corner in $work/block_$corner.txt"
    finish
  }

  timing {
    # MODEL IN THE TOP
    # The hand-off SDC's derates apply to the model's delay arcs too, as they will at the SoC level, since the
    # model is written without them.
    set corner $::env(VIEWS_CORNER)
    set libraries $::env([string toupper $corner]_LIB_FILES)
    foreach library $libraries {
      read_liberty $library
    }
    read_liberty -max $views/mse_$corner.lib
    read_liberty -min $views/mse_${corner}_min.lib
    read_top $lef_file
    set handoff_sdc $views/mse_handoff_$corner.sdc
    read_sdc $handoff_sdc
    write_figures [load_figures [list $heavy_load] _heavy ""] $work/model_$corner.txt

    # HAND-OFF SDC IN PLAIN OPENSTA
    # The session reads the netlist, its parasitics and the hand-off SDC with nothing sourced; its script is
    # kept beside its log.
    set session $work/netlist_$corner.tcl
    write_sta_session $session $libraries $views/mse.v mse $views/mse.spef $handoff_sdc [list $heavy_load] _heavy \
      $work/netlist_$corner.txt
    file delete $work/netlist_$corner.txt
    set status [catch {exec sta -no_init -no_splash -exit $session > $work/netlist_$corner.log 2>@1} message]
    set channel [open $work/netlist_$corner.log]
    set log [read $channel]
    close $channel
    set sdc_notes [regexp -all -line -inline "^(Warning|Error).*[file tail $handoff_sdc].*$" $log]
    judge [expr {$status == 0 && [file exists $work/netlist_$corner.txt] && [llength $sdc_notes] == 0}] \
      "hand-off SDC read in plain OpenSTA" \
      "[expr {$status ? "session failed" : "read"}], [llength $sdc_notes] warnings on the SDC [lrange $sdc_notes 0 1]" \
      "read with the netlist and Liberty, no warning"

    # COMPARISON
    set tables {}
    foreach name {block model netlist} {
      if {![file readable $work/${name}_$corner.txt]} {
        judge 0 "port paths of the $name" "no $work/${name}_$corner.txt" "timed"
        finish
      }
      dict set tables $name [read_figures $work/${name}_$corner.txt]
    }
    set rows {}
    foreach name {block model netlist} {
      dict for {key slack} [dict get $tables $name] {
        lassign $key kind from to side
        if {[string match arc* $kind]} {
          set row "$from -> $to"
        } else {
          set row [regsub {\[\d+\]$} $from {[*]}]
        }
        if {[string match *_heavy $kind]} {
          append row " at [format %.0f $heavy_load] fF"
        }
        dict set rows $row $key 1
      }
    }
    puts [format "\nPort paths at the %s corner, worst slack in ps (block: 6_final.odb with its SDC; model: mse_%s.lib\
 in the top; netlist: mse.v with the hand-off SDC)" $corner $corner]
    puts [format "%-4s %-30s %27s  %27s  %15s" "" "" "setup" "hold" "largest difference"]
    puts [format "%-4s %-30s %9s%9s%9s  %9s%9s%9s  %8s%8s" "" "port path" block model netlist block model netlist model netlist]
    set row_misses 0
    foreach row [lsort -dictionary [dict keys $rows]] {
      set worst {}
      set model_difference 0.0
      set netlist_difference 0.0
      set unmatched 0
      foreach key [dict keys [dict get $rows $row]] {
        set side [lindex $key 3]
        set values {}
        foreach name {block model netlist} {
          set value none
          if {[dict exists $tables $name $key]} {
            set value [dict get $tables $name $key]
          }
          lappend values $value
          if {$value ne "none" && (![dict exists $worst $name $side] || $value < [dict get $worst $name $side])} {
            dict set worst $name $side $value
          }
        }
        lassign $values block model netlist
        if {"none" in $values} {
          if {$block ne "none" || $model ne "none" || $netlist ne "none"} {
            incr unmatched
          }
          continue
        }
        set model_difference [expr {max($model_difference, abs($model - $block))}]
        set netlist_difference [expr {max($netlist_difference, abs($netlist - $block))}]
      }
      set cells {}
      foreach side {max min} {
        foreach name {block model netlist} {
          lappend cells [expr {[dict exists $worst $name $side] ? [format "%.1f" [dict get $worst $name $side]] : "-"}]
        }
      }
      set ok [expr {$unmatched == 0 && $model_difference <= $model_tolerance && $netlist_difference <= $netlist_tolerance}]
      puts [format "%-4s %-30s %9s%9s%9s  %9s%9s%9s  %8.1f%8.2f%s" [expr {$ok ? "PASS" : "MISS"}] $row {*}$cells \
        $model_difference $netlist_difference [expr {$unmatched ? "  $unmatched timed in one view only" : ""}]]
      incr row_misses [expr {!$ok}]
    }
    puts ""
    judge [expr {$row_misses == 0}] "port paths of the views against the block" \
      "$row_misses of [dict size $rows] rows off" \
      "model within $model_tolerance ps, hand-off SDC within $netlist_tolerance ps, per port and side"
    finish
  }

  default {
    puts "VIEWS CHECK: unknown step '$step'"
    exit 1
  }
}
