# Detailed route of the ECO: the nets that the ECO touched, with every other wire in place.
#
# ATTEMPTS
# One detailed_route per OpenROAD process. A second detailed_route in one session keeps the router's view of
# the design from the first (the trunk stage met it as DRT-0104), so a route that is run again in the same
# session after wires were removed may still see them. The stage is a driver without a design that runs each
# attempt as a process of its own; an attempt that has to try again writes its database with the wires
# removed as 5_4_eco_retry_<n>.odb, and the next attempt reads it.
proc setting {name default} {
  return [expr {[info exists ::env($name)] && $::env($name) ne "" ? $::env($name) : $default}]
}
set attempt [setting ECO_ROUTE_ATTEMPT 0]
if {$attempt == 0} {
  set script [file normalize [info script]]
  foreach stale [glob -nocomplain $::env(RESULTS_DIR)/5_4_eco_retry_*.odb] {
    file delete $stale
  }
  for {set attempt 1} {1} {incr attempt} {
    set ::env(ECO_ROUTE_ATTEMPT) $attempt
    set log $::env(LOG_DIR)/5_6_eco_route_$attempt.log
    set failed [catch {exec {*}$::env(OPENROAD_CMD) -no_splash $script >& $log} message]
    catch {puts [exec grep -E {FLW-09|Number of violations|DRT-1231|rror} $log]}
    if {$failed} {
      utl::error FLW 989 "ECO route attempt $attempt failed (log $log): [lindex [split $message \n] end]"
    }
    if {![file exists $::env(RESULTS_DIR)/5_4_eco_retry_$attempt.odb]} {
      break
    }
    if {$attempt > 1} {
      file delete $::env(RESULTS_DIR)/5_4_eco_retry_[expr {$attempt - 1}].odb
    }
  }
  foreach stale [glob -nocomplain $::env(RESULTS_DIR)/5_4_eco_retry_*.odb] {
    file delete $stale
  }
  exit
}

source $::env(SCRIPTS_DIR)/load.tcl
if {$attempt > 1} {
  load_design 5_4_eco_retry_[expr {$attempt - 1}].odb 5_route.sdc
} elseif {[file size $::env(RESULTS_DIR)/5_4_eco_trunks.txt] > 0} {
  load_design 5_4_eco_trunk_check.odb 5_route.sdc
} else {
  load_design 5_4_eco_placed.odb 5_route.sdc
}
source $::env(MSE_PROJECT_DIR)/flow/eco_common.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set_propagated_clock [all_clocks]

# DETAILED ROUTE
set route_args [list -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt \
  -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1]

# PINS WITHOUT ACCESS AND LEFT VIOLATIONS
# On a routed database the router's pin access sees the wires already drawn, and can leave a pin of an
# untouched net without an access point. The router stops with DRT-1231 once it rips that net up (dev15: an SI
# pin of a spectrum FIFO register, 28 um from the nearest changed cell). Around that pin the router can also
# end with violations that no iteration removes (eco-test-dev15: 16 from iteration 20 to 64, and the same 16
# again after the wires of 598 nets and then of all 129,744 were removed, each time in the same session).
# Either way the wires of every net on cells within 2 um of the pin's cell or of each violation are removed
# and the route runs again in a new process. Held wiring (type FIXED) stays. The third time every other
# signal and clock wire goes and the guides stay, which costs a whole detailed route, and after that the
# stage stops.
# A signal or clock net that is wired and not held loses its wiring; returns 1 if it did.
proc clear_wire {net} {
  if {[$net getSigType] in {SIGNAL CLOCK} && [$net getWire] ne "NULL" && [$net getWireType] ne "FIXED"} {
    odb::dbWire_destroy [$net getWire]
    return 1
  }
  return 0
}
proc near_boxes {block boxes reach} {
  set cleared 0
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    set near 0
    foreach area $boxes {
      lassign $area x0 y0 x1 y1
      if {[$box xMax] >= $x0 - $reach && [$box xMin] <= $x1 + $reach
          && [$box yMax] >= $y0 - $reach && [$box yMin] <= $y1 + $reach} {
        set near 1
        break
      }
    }
    if {!$near} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL"} {
        incr cleared [clear_wire $net]
      }
    }
  }
  return $cleared
}
proc violation_boxes {report dbu} {
  set boxes {}
  set channel [open $report]
  foreach line [split [read $channel] \n] {
    if {[regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $line -> x0 y0 x1 y1]} {
      lappend boxes [list [expr {round($x0 * $dbu)}] [expr {round($y0 * $dbu)}] [expr {round($x1 * $dbu)}] \
        [expr {round($y1 * $dbu)}]]
    }
  }
  close $channel
  return $boxes
}
# Nets that a violation names lose their wiring too, wherever it runs, since a net can pass the place of a
# violation without a pin near it (eco-test-dev15: an end-of-line keepout between two nets in an empty row).
proc clear_violation_nets {block report} {
  set channel [open $report]
  set text [read $channel]
  close $channel
  set cleared 0
  foreach {- name} [regexp -all -inline {net:(\S+)} $text] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      utl::error FLW 988 "The violation report names the net $name, which the database lacks."
    }
    incr cleared [clear_wire $net]
  }
  return $cleared
}
set report $::env(REPORTS_DIR)/5_4_eco_drc.rpt
file delete $report
utl::teeStringBegin
set failed [catch {detailed_route {*}$route_args} message]
set output [utl::teeStringEnd]
set cause ""
if {$failed} {
  if {![regexp {Pin (\S+) does not have access point} $output -> pin]} {
    error $message
  }
  set inst [$block findInst [string range $pin 0 [expr {[string last / $pin] - 1}]]]
  set box [$inst getBBox]
  set boxes [list [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
  set cause "stopped on $pin without access point (DRT-1231)"
} else {
  set counts [regexp -all -inline {Number of violations = (\d+)} $output]
  if {![llength $counts]} {
    error "The detailed route printed no violation count."
  }
  set violations [lindex $counts end]
  if {$violations > 0} {
    set boxes [violation_boxes $report $dbu]
    if {![llength $boxes]} {
      error "The detailed route ended with $violations violations, but $report gives none."
    }
    set cause "ended with $violations violations"
  }
}
if {$cause ne ""} {
  if {$attempt > 3} {
    utl::error FLW 984 "Detailed route $cause after every wire that is not held was removed."
  }
  if {$attempt < 3} {
    set named [expr {$failed ? 0 : [clear_violation_nets $block $report]}]
    set cleared [near_boxes $block $boxes [expr {2 * $dbu}]]
    utl::warn FLW 983 "Detailed route $cause; removed the wires of $named nets that the violations name and\
      of $cleared nets on cells within 2 um, routing again in a new process."
  } else {
    set cleared 0
    foreach net [$block getNets] {
      incr cleared [clear_wire $net]
    }
    utl::warn FLW 983 "Detailed route $cause again; removed the wires of all $cleared signal and clock nets\
      that are not held, routing again in a new process."
  }
  write_db $::env(RESULTS_DIR)/5_4_eco_retry_$attempt.odb
  exit
}
if {[repair_antennas]} {
  detailed_route {*}$route_args
}
check_antennas -report_file $::env(REPORTS_DIR)/5_4_eco_antennas.log

# FILL AND SUPPLY
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
orfs_write_db $::env(RESULTS_DIR)/5_route.odb

# RESULT
eco_extract $::env(RESULTS_DIR)/5_route.odb 5_4_eco_after
eco_report "After the ECO"
