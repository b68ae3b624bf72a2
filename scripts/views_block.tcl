# BLOCK PORT TIMING
# The block's own port paths at one corner, to which views.tcl fits the timing model. A session of its own,
# because write_timing_model leaves the session's port timing changed.
source [file join [file dirname [file normalize [info script]]] port_figures.tcl]
set corner $::env(CORNERS)
set fit $::env(VIEWS_DIR)/fit
file mkdir $fit
foreach library $::env([string toupper $corner]_LIB_FILES) {
  read_liberty $library
}
read_db $::env(RESULTS_DIR)/6_final.odb
read_sdc $::env(RESULTS_DIR)/6_final.sdc
read_spef $::env(RESULTS_DIR)/6_final.spef
set figures [port_figures ""]

# OUTPUT LOADS
# The SPEF is read again after each new load, because OpenSTA drops a port net's parasitics when its load
# changes after timing.
foreach load $fit_loads {
  set_load -pin_load $load [all_outputs]
  read_spef $::env(RESULTS_DIR)/6_final.spef
  set figures [dict merge $figures [port_figures @$load]]
}
write_figures $figures $fit/block_$corner.txt
puts "views: port paths of 6_final.odb at the $corner corner in $fit/block_$corner.txt"
