utl::set_metrics_stage "detailedroute__{}"
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_1_trunk_check.odb 5_1_grt.sdc
source $::env(MSE_PROJECT_DIR)/flow/trunk_common.tcl
source_step_tcl PRE DETAIL_ROUTE
if { ![grt::have_routes] } {
  error "Global routing failed, run `make gui_grt` and load $::global_route_congestion_report \
        in DRC viewer to view congestion"
}

# TRUNK WIRING BEFORE
set block [ord::get_db_block]
set trunks [trunk_nets $block]
set before {}
foreach net $trunks {
  dict set before [$net getName] [wire_shapes $net]
}

erase_non_stage_variables route
set_propagated_clock [all_clocks]

# ROUTE
# The arguments are those of the stock detailed route stage.
set additional_args ""
append_env_var additional_args dbProcessNode -db_process_node 1
append_env_var additional_args OR_SEED -or_seed 1
append_env_var additional_args OR_K -or_k 1
append_env_var additional_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var additional_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var additional_args DISABLE_VIA_GEN -disable_via_gen 0
append_env_var additional_args REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
append_env_var additional_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
append additional_args " -verbose 1"

set arguments [expr {
  [env_var_exists_and_non_empty DETAILED_ROUTE_ARGS] ? $::env(DETAILED_ROUTE_ARGS) :
  [concat $additional_args {-drc_report_iter_step 5}]
}]
set all_args [concat [list \
  -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt \
  -output_maze $::env(RESULTS_DIR)/maze.log] \
  $arguments]

log_cmd detailed_route {*}$all_args

# ANTENNAS
if {
  !$::env(SKIP_ANTENNA_REPAIR_POST_DRT) &&
  [env_var_exists_and_non_empty MAX_REPAIR_ANTENNAS_ITER_DRT]
} {
  set repair_antennas_iters 1
  if { [repair_antennas] } {
    detailed_route {*}$all_args
  }
  while { [check_antennas] && $repair_antennas_iters < $::env(MAX_REPAIR_ANTENNAS_ITER_DRT) } {
    repair_antennas
    detailed_route {*}$all_args
    incr repair_antennas_iters
  }
} else {
  utl::metric_int "antenna_diodes_count" -1
}

source_step_tcl POST DETAIL_ROUTE

check_antennas -report_file $env(REPORTS_DIR)/drt_antennas.log

if { ![design_is_routed] } {
  error "Design has unrouted nets."
}

# TRUNK WIRING AFTER
set changed {}
foreach net $trunks {
  if {[wire_shapes $net] ne [dict get $before [$net getName]]} {
    lappend changed [$net getName]
  }
}
if {[llength $changed]} {
  utl::error FLW 1330 "The detailed route changed the wiring of [llength $changed] of [llength $trunks] trunk\
    nets, for example [lrange $changed 0 4]."
}
utl::info FLW 1331 "Wiring of all [llength $trunks] trunk nets unchanged by the detailed route."

report_design_area

orfs_write_db $::env(RESULTS_DIR)/5_2_route.odb
