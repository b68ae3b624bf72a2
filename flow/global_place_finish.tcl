# After global placement: reset synchronizer stages together, then the scan chains by location.
source $::env(MSE_PROJECT_DIR)/flow/sync_place.tcl
source $::env(MSE_PROJECT_DIR)/flow/scan_stitch.tcl
