# CORNER
# One corner a session. With both corners loaded, write_timing_model can give the fast model the slow
# corner's clock-to-output, which would hide hold misses at the SoC level.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set corner $::env(CORNERS)
set views $::env(VIEWS_DIR)
file mkdir $views
read_db $::env(RESULTS_DIR)/6_final.odb

# CONSTRAINTS
# The timing model is written without the driving cells of the block's SDC, since write_timing_model counts
# a port's driving cell into every arc and the SoC gives its own drivers.
set channel [open $::env(RESULTS_DIR)/6_final.sdc]
set text [read $channel]
close $channel
regsub -all -line {^set_driving_cell .*$} $text {} text
set model_sdc $views/mse_model.sdc
set channel [open $model_sdc w]
puts $channel $text
close $channel
read_sdc $model_sdc
read_spef $::env(RESULTS_DIR)/6_final.spef
set_propagated_clock [all_clocks]

# TIMING MODEL
write_timing_model -library_name mse_$corner $views/mse_$corner.lib
puts "views: $views/mse_$corner.lib"

# LAYOUT VIEWS
# Written once, with the slow corner.
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/mse.lef
  write_verilog -remove_cells [find_physical_only_masters] $views/mse.v
  file copy -force $::env(RESULTS_DIR)/6_final.gds $views/mse.gds
  file copy -force $::env(RESULTS_DIR)/6_final.spef $views/mse.spef
  file copy -force $::env(RESULTS_DIR)/6_final.sdc $views/mse.sdc
  puts "views: mse.lef, mse.v, mse.gds, mse.spef and mse.sdc in $views"
}
