# ECO CLOCK BYPASS TRIAL
# Runs flow/eco_clock.tcl's bypass step on the ungated sinks alone of a routed database, with its SPEF in
# TEST_SPEF, so that the step's connection changes, cell removal and incremental route are exercised where no gate
# stands on the latest path (make probe FLOW_RUN=NAME PROBE_SCRIPT=flow/eco_clock_trial.tcl ECO_CLOCK_AIM=250, with
# 5_route.odb and 5_route.sdc in NAME's results). The spread guard is widened to 200 ps here; nothing is written.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
foreach corner $::env(CORNERS) { read_spef -corner $corner $::env(TEST_SPEF) }
source $::env(MSE_PROJECT_DIR)/flow/clock_nets.tcl
set_propagated_clock [all_clocks]
read_flow_sdc
source $::env(MSE_PROJECT_DIR)/flow/global_route_setup.tcl
source $::env(MSE_PROJECT_DIR)/flow/eco_clock.tcl
set all [eco_clock_sinks]
set eco_clock_sinks {}
set eco_clock_paths {}
foreach iterm $all {
  set path [eco_clock_path $iterm]
  set gated 0
  foreach inst $path { if {[string match ICG* [[$inst getMaster] getName]]} { set gated 1 } }
  if {!$gated} { lappend eco_clock_sinks $iterm; lappend eco_clock_paths $path }
}
set eco_clock_gate_count 0
set a [eco_clock_arrivals $eco_clock_sinks]
puts [format "ungated sinks %d from %.1f to %.1f" [llength $a] [tcl::mathfunc::min {*}$a] [tcl::mathfunc::max {*}$a]]
set eco_clock_spread 200.0
global_route -start_incremental
eco_clock_bypass
global_route -end_incremental
set a [eco_clock_arrivals $eco_clock_sinks]
puts [format "after: ungated sinks from %.1f to %.1f (parasitics of the merged net missing)" [tcl::mathfunc::min {*}$a] [tcl::mathfunc::max {*}$a]]
