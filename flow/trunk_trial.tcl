# CLOCK TRUNK TRIALS
# Routes the clock trunk nets of a global-routed database alone and writes the database back with only those
# nets wired, for the yield-rules script to count. TRUNK_TRIAL names what changes before the route, a list of:
#   pads     supply stacks drawn again with their M6 pads beside the reserved tracks (MSE_SUPPLY_M6_TRACKS)
#   windows  M2 to M5 closed to every net outside the pin-access box of each trunk pin
#   place    trunk cells whose clock pins stand near a supply column moved clear of it
# An empty list routes the trunks as the flow would, which is the reference.
read_db $::env(TRUNK_TRIAL_ODB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set trial $::env(TRUNK_TRIAL)
foreach item $trial {
  if {$item ni {pads windows place}} {
    utl::error FLW 1010 "Unknown trunk trial '$item'."
  }
}
utl::info FLW 1011 "Trunk trial: [expr {[llength $trial] ? $trial : {reference}}]."

# TRUNK NETS
# Traced from the clock ports through buffers, inverters and clock gates, as the yield-rules script does.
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
set trunks {}
set pending {}
foreach port {core_clk fabric_clk} {
  lappend pending [[$block findBTerm $port] getNet]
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
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getIoType] ne "INPUT" || ![tree_cell $inst]} {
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
utl::info FLW 1012 "[dict size $trunks] trunk nets."

# SUPPLY PADS
# The supply stacks are drawn again by the flow's own script, which first removes the old ones.
if {"pads" in $trial} {
  set ::env(MSE_SUPPLY_M6_TRACKS) beside_reserved
  foreach obstruction [$block getObstructions] {
    if {[[[$obstruction getBBox] getTechLayer] getName] in {M6 M7}} {
      odb::dbObstruction_destroy $obstruction
    }
  }
  source $::env(MSE_PROJECT_DIR)/flow/pdn_stacks.tcl
}

# TRUNK CELLS
# A trunk cell whose clock pin lies within 0.5 um of a supply column's M7 track moves along its row, within
# 2 um, to the nearest legal place whose pins are all that far from every column. The rest stay locked.
if {"place" in $trial} {
  set columns {}
  foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
      foreach box [$swire getWires] {
        if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} {
          lappend columns [expr {([$box xMin] + [$box xMax]) / 2}]
        }
      }
    }
  }
  set columns [lsort -integer -unique $columns]
  set clearance [expr {round(0.5 * $dbu)}]
  proc near_column {x} {
    foreach column $::columns {
      if {abs($column - $x) < $::clearance} {
        return 1
      }
    }
    return 0
  }
  proc clock_pins_clear {inst} {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || ![dict exists $::trunks [$net getName]]} {
        continue
      }
      set box [$iterm getBBox]
      if {[near_column [expr {([$box xMin] + [$box xMax]) / 2}]]} {
        return 0
      }
    }
    return 1
  }
  set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
  set moved 0
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  foreach net [dict values $trunks] {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[clock_pins_clear $inst]} {
        continue
      }
      if {[$inst getPlacementStatus] ne "LOCKED"} {
        continue
      }
      $inst setPlacementStatus PLACED
      lassign [$inst getLocation] x y
      foreach step {1 -1 2 -2 3 -3 4 -4 5 -5 6 -6 7 -7 8 -8 9 -9 10 -10 11 -11 12 -12 13 -13 14 -14 15 -15 16 -16 17 -17 18 -18 19 -19 20 -20 21 -21 22 -22} {
        $inst setLocation [expr {$x + $step * $site_width}] $y
        if {[clock_pins_clear $inst]} {
          break
        }
      }
      incr moved
    }
  }
  source $::env(MSE_PROJECT_DIR)/flow/padding.tcl
  detailed_placement
  foreach inst $locked {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
      $inst setPlacementStatus PLACED
    }
  }
  check_placement
  set still 0
  foreach net [dict values $trunks] {
    foreach iterm [$net getITerms] {
      incr still [expr {![clock_pins_clear [$iterm getInst]]}]
    }
  }
  utl::info FLW 1013 "Moved $moved trunk cells off the supply columns; $still trunk pins' cells are still near one."
}

# ROUTING SCOPE
# Every other net gives up its pins for the route and takes them back afterwards. Ports of other nets leave the
# database, because the router stops on a port without a net; the written database is for counting only.
set connections {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [dict exists $trunks [$net getName]]} {
    continue
  }
  foreach iterm [$net getITerms] {
    lappend connections [list $iterm $net]
    $iterm disconnect
  }
  foreach bterm [$net getBTerms] {
    odb::dbBTerm_destroy $bterm
  }
}

# A moved cell's nets need new guides.
if {"place" in $trial} {
  source $::env(MSE_PROJECT_DIR)/flow/routing_layers.tcl
  global_route -congestion_iterations 30
}

# PIN-ACCESS WINDOWS
# The closed area is cut into bands between the windows' edges in y, and each band into the spans between
# windows in x.
set windows_obstructions {}
if {"windows" in $trial} {
  source $::env(MSE_PROJECT_DIR)/scripts/pin_access.tcl
  lassign [pin_access_reach $tech] reach_x reach_y
  set windows {}
  foreach net [dict values $trunks] {
    set boxes {}
    foreach iterm [$net getITerms] {
      lappend boxes [$iterm getBBox]
    }
    foreach bterm [$net getBTerms] {
      lappend boxes [$bterm getBBox]
    }
    foreach box $boxes {
      lappend windows [list [expr {[$box xMin] - $reach_x}] [expr {[$box yMin] - $reach_y}] \
        [expr {[$box xMax] + $reach_x}] [expr {[$box yMax] + $reach_y}]]
    }
  }
  set die [$block getDieArea]
  set edges [list [$die yMin] [$die yMax]]
  foreach window $windows {
    lappend edges [expr {max([$die yMin], [lindex $window 1])}] [expr {min([$die yMax], [lindex $window 3])}]
  }
  set edges [lsort -integer -unique $edges]
  set rects {}
  for {set i 0} {$i < [llength $edges] - 1} {incr i} {
    set y_min [lindex $edges $i]
    set y_max [lindex $edges [expr {$i + 1}]]
    set spans {}
    foreach window $windows {
      lassign $window x0 y0 x1 y1
      if {$y0 <= $y_min && $y1 >= $y_max} {
        lappend spans [list $x0 $x1]
      }
    }
    set x [$die xMin]
    foreach span [lsort -integer -index 0 $spans] {
      lassign $span from to
      if {$from > $x} {
        lappend rects [list $x $y_min $from $y_max]
      }
      set x [expr {max($x, $to)}]
    }
    if {$x < [$die xMax]} {
      lappend rects [list $x $y_min [$die xMax] $y_max]
    }
  }
  foreach layer_name {M2 M3 M4 M5} {
    set layer [$tech findLayer $layer_name]
    foreach rect $rects {
      lassign $rect x0 y0 x1 y1
      lappend windows_obstructions [odb::dbObstruction_create $block $layer $x0 $y0 $x1 $y1]
    }
  }
  utl::info FLW 1014 "[llength $windows] pin-access windows, [llength $windows_obstructions] obstructions on M2 to M5."
}

# ROUTE
set out $::env(TRUNK_TRIAL_OUT)
file mkdir $out
detailed_route -droute_end_iter 64 -verbose 1 -output_drc $out/drc.rpt

# RESULT
foreach obstruction $windows_obstructions {
  odb::dbObstruction_destroy $obstruction
}
foreach connection $connections {
  lassign $connection iterm net
  $iterm connect $net
}
write_db $out/trunks.odb
utl::info FLW 1015 "Wrote $out/trunks.odb."
