# INPUTS
set script [file normalize [info script]]
set project [file dirname [file dirname $script]]
foreach name {REFERENCE_PICK_ODB REFERENCE_PICK_SPEF_SLOW REFERENCE_PICK_SPEF_FAST REFERENCE_PICK_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "reference_pick: $name is not set"
    exit 1
  }
}
set inputs [list $::env(REFERENCE_PICK_ODB) $::env(REFERENCE_PICK_SPEF_SLOW) $::env(REFERENCE_PICK_SPEF_FAST)]
if {[info exists ::env(REFERENCE_PICK_SDC)]} {
  lappend inputs $::env(REFERENCE_PICK_SDC)
}
foreach file $inputs {
  if {![file readable $file]} {
    puts "reference_pick: cannot read '$file'"
    exit 1
  }
}
if {![info exists ::env(FLOW_HOME)]} {
  set ::env(FLOW_HOME) /opt/orfs/flow
}
set ::env(MSE_PROJECT_DIR) $project
set ::env(MSE_FLOW_SDC) $project/constraints/mse_flow.sdc
suppress_message STA 1212
set out $::env(REFERENCE_PICK_OUT)
file mkdir $out

proc corner_libs {corner} {
  set tag [dict get {slow SS fast FF} $corner]
  set nldm $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
  set libs {}
  foreach vt {L R SL} {
    foreach {family date} {AO 211120 INVBUF 220122 OA 211120 SIMPLE 211120} {
      lappend libs $nldm/asap7sc7p5t_${family}_${vt}VT_${tag}_nldm_$date.lib.gz
    }
    lappend libs $nldm/asap7sc7p5t_SEQ_${vt}VT_${tag}_nldm_220123.lib
  }
  return [concat $libs $nldm/fakeram_256x128.lib $nldm/fakeram_256x64.lib]
}

# The sign-off's SPEF names its divider (| in place of /).
proc read_parasitics {spef args} {
  sta::set_path_divider [lindex [exec grep -m1 {^\*DIVIDER} $spef] 1]
  read_spef {*}$args $spef
  sta::set_path_divider /
}

# Early rise arrival (ps) of a clock at a register clock pin at one corner (a session with one corner names
# none). The path iterator reads stored arrivals only, so the search is brought up to date first.
proc early_arrival {pin clock {corner *}} {
  sta::worst_slack_cmd max
  set arrivals [dict filter [::clock_arrival::edges [lindex [$pin vertices] 0] rise min] key [list $clock $corner rise]]
  if {[dict size $arrivals] != 1} {
    utl::error FLW 1211 "Early rise arrivals of $clock at [get_full_name $pin] at corner $corner: [dict keys $arrivals]."
  }
  return [expr {[lindex [dict values $arrivals] 0] * 1e12}]
}

# ONE CORNER ALONE
# A session of its own per corner, read as the sign-off reads it: one corner's libraries, the SPEF, then the
# functional constraints with the tree marked as built. The pick is made inside mse_func.sdc.
if {[info exists ::env(REFERENCE_PICK_CORNER)]} {
  set corner $::env(REFERENCE_PICK_CORNER)
  foreach lib [corner_libs $corner] {
    read_liberty $lib
  }
  read_db $::env(REFERENCE_PICK_ODB)
  read_parasitics $::env(REFERENCE_PICK_SPEF_[string toupper $corner])
  report_parasitic_annotation
  set ::clock_tree_built 1
  source $project/constraints/mse_func.sdc
  foreach clock {core_clk fabric_clk} words [list $core_outside $fabric_outside] {
    set pin [lindex $words end]
    puts [format "PICK %s %s %.3f" $clock [get_full_name $pin] [early_arrival $pin $clock]]
  }
  exit 0
}

set picks {}
foreach corner {slow fast} {
  set log $out/$corner.log
  set ::env(REFERENCE_PICK_CORNER) $corner
  set failed [catch {exec openroad -no_init -no_splash -exit -threads 2 $script >& $log}]
  unset ::env(REFERENCE_PICK_CORNER)
  set channel [open $log]
  foreach line [split [read $channel] \n] {
    if {[regexp {^PICK (\S+) (\S+) (\S+)$} $line -> clock pin arrival]} {
      dict set picks $clock $corner [list $pin $arrival]
    }
  }
  close $channel
  foreach clock {core_clk fabric_clk} {
    if {$failed || ![dict exists $picks $clock $corner]} {
      puts "reference_pick: the $corner corner's session gave no pick for $clock (log $log)"
      exit 1
    }
  }
}

# BOTH CORNERS
# Read as the ECO reads its routed database: both corners, the database's own SDC, propagated clocks, the SPEF
# at each corner, then the flow SDC through read_flow_sdc, which makes the pick.
define_corners slow fast
foreach corner {slow fast} {
  foreach lib [corner_libs $corner] {
    read_liberty -corner $corner $lib
  }
}
read_db $::env(REFERENCE_PICK_ODB)
if {[info exists ::env(REFERENCE_PICK_SDC)]} {
  read_sdc $::env(REFERENCE_PICK_SDC)
}
set_propagated_clock [all_clocks]
foreach corner {slow fast} {
  read_parasitics $::env(REFERENCE_PICK_SPEF_[string toupper $corner]) -corner $corner
}
report_parasitic_annotation
source $project/flow/clock_nets.tcl
read_flow_sdc

# ARRIVALS AT EVERY PICK
# A single-corner session's own reading of its pick must agree with this one, or the sessions did not time
# the same design.
puts "database: $::env(REFERENCE_PICK_ODB)"
puts "SPEF: slow $::env(REFERENCE_PICK_SPEF_SLOW), fast $::env(REFERENCE_PICK_SPEF_FAST)"
puts [format "%-10s %-18s %-72s %10s %10s" clock pick "register clock pin" "slow (ps)" "fast (ps)"]
set disagree 0
set margins {}
foreach clock {core_clk fabric_clk} words [list $core_outside $fabric_outside] {
  set rows [list "both corners" [get_full_name [lindex $words end]]]
  foreach corner {slow fast} {
    lappend rows "$corner alone" [lindex [dict get $picks $clock $corner] 0]
  }
  set early {}
  foreach {label name} $rows {
    set pin [get_pins $name]
    set times [list [early_arrival $pin $clock slow] [early_arrival $pin $clock fast]]
    dict set early $label $times
    puts [format "%-10s %-18s %-72s %10.3f %10.3f" $clock $label $name {*}$times]
  }
  foreach corner {slow fast} index {0 1} {
    set own [lindex [dict get $picks $clock $corner] 1]
    set here [lindex [dict get $early "$corner alone"] $index]
    if {abs($own - $here) > 0.001} {
      puts [format "reference_pick: %s at the %s corner read %.3f ps alone and %.3f ps here" $clock $corner $own $here]
      incr disagree
    }
    set difference [expr {[lindex [dict get $early "both corners"] $index] - $here}]
    dict set margins $clock $corner $difference
    puts [format "%-10s both corners less %s alone, early arrival at the %s corner: %+.3f ps" \
      $clock $corner $corner $difference]
  }
}

# RESULT
# A positive difference makes the ECO's input data later than the sign-off's, which the hold margin must cover.
foreach corner {slow fast} {
  set largest [tcl::mathfunc::max {*}[lmap clock {core_clk fabric_clk} { dict get $margins $clock $corner }]]
  puts [format "REFERENCE PICK: largest difference at the %s corner %+.3f ps" $corner $largest]
}
if {$disagree} {
  puts "REFERENCE PICK: $disagree arrivals disagree between the sessions"
  exit 1
}
