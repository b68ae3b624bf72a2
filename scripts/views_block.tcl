# BLOCK PORT TIMING
# The block's own port paths at one corner, to which views.tcl fits the timing model. A session of its own,
# because write_timing_model leaves the session's port timing changed.
source [file join [file dirname [file normalize [info script]]] port_figures.tcl]
set corner $::env(CORNERS)
set fit $::env(VIEWS_DIR)/fit
file mkdir $fit
read_final_block $corner
write_figures [load_figures $fit_loads @%s $::env(RESULTS_DIR)/6_final.spef] $fit/block_$corner.txt
puts "views: port paths of 6_final.odb at the $corner corner in $fit/block_$corner.txt"
