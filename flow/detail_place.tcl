# The stock detailed-placement step, with the cells legalized again after improve_placement, which can move a
# padded cell against its neighbour (DPL-0033 on r17: u_spectrum_tx/u_reader/main_counted, one padding and
# one edge-spacing violation).
utl::set_metrics_stage "detailedplace__{}"
source $::env(SCRIPTS_DIR)/load.tcl
erase_non_stage_variables place
load_design 3_4_place_resized.odb 2_floorplan.sdc
source_step_tcl PRE DETAIL_PLACE

source $::env(PLATFORM_DIR)/setRC.tcl

set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
improve_placement
detailed_placement
optimize_mirroring

set violations [check_placement -verbose]
utl::info FLW 12 "Placement violations $violations."

log_cmd estimate_parasitics -placement
report_metrics 3 "detailed place" true false

source_step_tcl POST DETAIL_PLACE

orfs_write_db $::env(RESULTS_DIR)/3_5_place_dp.odb
