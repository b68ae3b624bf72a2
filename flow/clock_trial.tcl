# CLOCK TREE TRIALS
# Hook after the global route of make clock-trial, which runs the flow's own global-route stage on a copy of a
# run's clock-tree database with MSE_CLOCK_REFINE set to the trial's list (see flow/clock_refine.tcl). It runs
# the flow's own report and adds the slacks of each corner and the count of hold buffers.
source $::env(MSE_PROJECT_DIR)/flow/global_route_report.tcl

# FIGURES BY CORNER
foreach scene {slow fast} {
  foreach delay {max min} {
    puts "CLOCK TRIAL worst $delay slack by group, $scene corner"
    report_checks -path_delay $delay -scenes $scene -format slack_only -digits 1
  }
}
set hold_buffers 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match hold* [$inst getName]] && [string match BUF* [[$inst getMaster] getName]]} {
    incr hold_buffers
  }
}
puts "CLOCK TRIAL hold buffers in the database: $hold_buffers"
