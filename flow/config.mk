# DESIGN
export DESIGN_NAME     = mse
export DESIGN_NICKNAME = mse
export PLATFORM        = asap7

export VERILOG_FILES = $(addprefix $(MSE_SOURCE_DIR)/,$(shell jq -r '.files[]' $(MSE_DESIGN_JSON)))
export SDC_FILE      = $(MSE_PROJECT_DIR)/constraints/mse_flow.sdc
# The flow SDC sources the functional one, where the stock flow would look for the core clock's period.
export ABC_CLOCK_PERIOD_IN_PS = 909

# SRAMS
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram_256x128.lef \
                         $(PLATFORM_DIR)/lef/fakeram_256x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram_256x128.lib \
                         $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib

# CORNERS
export CORNER         = WC
export CORNERS        = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# SYNTHESIS
# The empty adder map and -noabc leave adders and multipliers to ABC's delay mapping, which 1.1 GHz at the
# slow corner needs. ABC_AREA stays off because its mapping takes more SLVT cells, which are limited to 35%.
export SYNTH_HDL_FRONTEND      = slang
export SYNTH_HIERARCHICAL      = 1
export SYNTH_MINIMUM_KEEP_SIZE = 0
export ADDER_MAP_FILE          =
export SYNTH_ARGS              = -noabc
export ABC_AREA                = 0
export ASAP7_USE_VT            = LVT RVT SLVT

# FLOORPLAN
export PRE_FLOORPLAN_TCL   = $(MSE_PROJECT_DIR)/flow/outline.tcl
export FOOTPRINT_TCL       = $(MSE_PROJECT_DIR)/flow/pins.tcl
export POST_FLOORPLAN_TCL  = $(MSE_PROJECT_DIR)/flow/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(MSE_PROJECT_DIR)/flow/macros.tcl
export MACRO_PLACE_HALO    = 2 2
export MACRO_ROWS_HALO_X   = 2
export MACRO_ROWS_HALO_Y   = 2
export POST_PDN_TCL        = $(MSE_PROJECT_DIR)/flow/pdn_stacks.tcl
export PDN_TCL             = $(MSE_PROJECT_DIR)/flow/pdn.tcl

# ROUTING LAYERS
export MIN_ROUTING_LAYER     = M2
export MAX_ROUTING_LAYER     = M7
export MIN_CLK_ROUTING_LAYER = M6
export FASTROUTE_TCL         = $(MSE_PROJECT_DIR)/flow/routing_layers.tcl

# PLACEMENT
export PRE_GLOBAL_PLACE_TCL = $(MSE_PROJECT_DIR)/flow/padding.tcl
export POST_GLOBAL_PLACE_TCL = $(MSE_PROJECT_DIR)/flow/global_place_finish.tcl
export PRE_RESIZE_TCL       = $(MSE_PROJECT_DIR)/flow/padding.tcl
export PRE_DETAIL_PLACE_TCL = $(MSE_PROJECT_DIR)/flow/padding.tcl
export POST_DETAIL_PLACE_TCL = $(MSE_PROJECT_DIR)/flow/supply_connect.tcl
export PLACE_DENSITY        = 0.60

# CLOCK TREE
# Timing is repaired in POST_CTS_TCL once the constraints are read again against the built tree, because SDC_FILE
# is no longer set at that point. CTS_ARGS replaces the stock arguments, so they are repeated.
# - SLVT buffers: in route-r1 (LVT) the tree had eight to eleven stages and an insertion delay of about 500 ps,
#   and the derates on so long a path made most scan links and many short paths fail hold.
# - Leaf clusters of 30 registers within 60 um (20 and 50 by default) take one level off the register tree.
# - The clusters of the builder's tree for clock gates are kept to 30 um (168 um by default).
# - No non-default rule: the double spacing of the root nets overflowed global routing where the gated clocks
#   of a transform stage meet (route-r1), and was cleared before global routing anyway.
export PRE_CTS_TCL            = $(MSE_PROJECT_DIR)/flow/clock_tree_setup.tcl
export POST_CTS_TCL           = $(MSE_PROJECT_DIR)/flow/clock_tree_repair.tcl
export MSE_FLOW_SDC           = $(MSE_PROJECT_DIR)/constraints/mse_flow.sdc
export CTS_ARGS               = -sink_clustering_enable -sink_clustering_size 30 -sink_clustering_max_diameter 60 \
                                -repair_clock_nets -buf_list BUFx12_ASAP7_75t_SL -root_buf BUFx12_ASAP7_75t_SL \
                                -macro_clustering_max_diameter 30 -apply_ndr none
export SKIP_CTS_REPAIR_TIMING = 1
# Sign-off read hold 19 ps lower at the fast corner than the flow after its repair at 10 ps (r4), but a
# margin of 25 ps on the SRAM inputs, which need about 50 ps of hold, left -89 ps after 12,237 buffers (r5).
export HOLD_SLACK_MARGIN      = 10

# GLOBAL ROUTE
# After the clock balance step, the stage refines the tree with the changes of trial 4 on r11's tree
# (runs/clock-trials.rst): loads of the north-east corner onto nearer ungated nets, drivers to the middle of
# their loads and BUFx24 drivers where they gain, gated subtree roots beside their gates, and delay buffers
# taken out by the excess of the sinks near the latest. BUFx24 for the slowest buffers ahead of the latest
# sinks and slower leaf drivers over the earliest then aim at the clock design targets of doc/plan.rst.
# make clock-trial gives another list, with "guard" for the setup guard of flow/clock_refine.tcl, which the
# flow leaves out (it cost 16 ps of insertion delay on r14's tree).
export MSE_CLOCK_REFINE     ?= parents centres drivers gates excess upsize lift
export PRE_GLOBAL_ROUTE_TCL  = $(MSE_PROJECT_DIR)/flow/global_route_stage.tcl
export POST_GLOBAL_ROUTE_TCL = $(MSE_PROJECT_DIR)/flow/global_route_report.tcl

# FINAL REPORT
export PRE_FINAL_REPORT_TCL  = $(MSE_PROJECT_DIR)/flow/layer_rc.tcl
export POST_FINAL_REPORT_TCL = $(MSE_PROJECT_DIR)/flow/final_figures.tcl
