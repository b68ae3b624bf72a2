# GLOBAL ROUTE STAGE HOOK
# The routing settings are shared with the ECO stage, which sources global_route_setup.tcl on the routed
# database; the clock balance and the refinement after it belong to this stage alone. The refinement moves the
# tree's mean arrival, so the constraints are read again before the stock repairs.
source $::env(MSE_PROJECT_DIR)/flow/global_route_setup.tcl
source $::env(MSE_PROJECT_DIR)/flow/clock_balance.tcl
source $::env(MSE_PROJECT_DIR)/flow/clock_refine.tcl
read_flow_sdc
