# The stock route stage runs on the probe's database: its results and reports go to the probe's folder, and
# load_design reads the database and r14's global-route SDC from there before detail_route.tcl finds the
# design loaded.
set out $::env(PROBE_OUT)
set odb_name [file tail $::env(PROBE_ODB)]
if {[file normalize [file dirname $::env(PROBE_ODB)]] ne [file normalize $out]} {
  file copy -force $::env(PROBE_ODB) $out/$odb_name
}
file copy -force $::env(PROBE_RESULTS)/5_1_grt.sdc $out/5_1_grt.sdc
set ::env(RESULTS_DIR) $out
set ::env(REPORTS_DIR) $out/reports
file mkdir $out/reports
source $::env(SCRIPTS_DIR)/load.tcl
load_design $odb_name 5_1_grt.sdc
source $::env(MSE_PROJECT_DIR)/flow/trunk_hold_common.tcl
set block [ord::get_db_block]

# TRUNK NETS BEFORE
set trunks [trace_trunks $block]
set types {}
dict for {name net} $trunks {
  if {[$net getWire] ne "NULL"} {
    dict for {type count} [path_types $net] {
      dict incr types $type $count
    }
  }
}
utl::info FLW 1060 "[dict size $trunks] trunk nets, paths by type: $types."
write_trunk_shapes $trunks $out/trunk_shapes_before_route.txt

# ROUTE
set start [clock seconds]
source $::env(SCRIPTS_DIR)/detail_route.tcl
utl::info FLW 1061 "Route stage took [expr {[clock seconds] - $start}] s, peak memory [memory_peak]."

# TRUNK NETS AFTER
set types {}
dict for {name net} $trunks {
  if {[$net getWire] ne "NULL"} {
    dict for {type count} [path_types $net] {
      dict incr types $type $count
    }
  }
}
write_trunk_shapes $trunks $out/trunk_shapes_after_route.txt
lassign [compare_shapes [read_trunk_shapes $out/trunk_shapes_before_route.txt] \
  [read_trunk_shapes $out/trunk_shapes_after_route.txt]] changed removed added
utl::info FLW 1062 "After the route, paths by type: $types. Trunk shapes changed on [llength $changed] nets\
  ($removed removed, $added added)."
foreach name [lrange $changed 0 9] {
  utl::info FLW 1063 "Changed: $name."
}
