# EXTRACTED PARASITICS
# extract_parasitics rewrites every wire of the database that it reads and drops the detailed router's
# patches (all 220,332 of r7's routed database). Written after it, r7's ECO broke V1.M2.EN.2, M2.S.6, M3.S.6
# and V1.S.3 near the cell pins, and r4's ECO, which extracted before routing, crashed the router. So it
# never runs in this session: each database is extracted from its file in a session of its own, and only
# the SPEF comes back.
proc eco_extract {odb name} {
  set spef $::env(RESULTS_DIR)/$name.spef
  set script $::env(OBJECTS_DIR)/$name.tcl
  set channel [open $script w]
  puts $channel "read_db $odb"
  # One extraction serves every corner, with the cut resistances (ohm) that the sign-off's extraction uses.
  puts $channel {foreach {layer ohms} {V0 0.0 V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3} {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}}
  puts $channel "define_process_corner -ext_model_index 0 X"
  puts $channel "extract_parasitics -ext_model_file $::env(RCX_RULES)"
  puts $channel "write_spef $spef"
  close $channel
  exec {*}$::env(OPENROAD_CMD) $script >& $::env(LOG_DIR)/$name.log
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
}
proc eco_report {when} {
  utl::info FLW 985 "$when:"
  report_worst_slack -max -digits 1
  report_worst_slack -min -digits 1
  report_check_types -max_slew -max_capacitance -violators
}
