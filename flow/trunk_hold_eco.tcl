set out $::env(PROBE_OUT)
set odb_name [file tail $::env(PROBE_ODB)]
set ::env(RESULTS_DIR) $out
source $::env(SCRIPTS_DIR)/load.tcl
load_design $odb_name 5_1_grt.sdc
source $::env(MSE_PROJECT_DIR)/flow/trunk_hold_common.tcl
source $::env(MSE_PROJECT_DIR)/flow/padding.tcl
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set trunks [trace_trunks $block]

proc wired_trunks {trunks} {
  set wired {}
  dict for {name net} $trunks {
    if {[$net getWire] ne "NULL"} {
      dict set wired $name [path_types $net]
    }
  }
  return $wired
}

# STATE BEFORE THE CHANGES
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]
}
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}
set pins_before {}
set wired {}
foreach net [$block getNets] {
  if {[$net getSigType] in {SIGNAL CLOCK}} {
    dict set pins_before [$net getName] [net_pins $net]
    if {[$net getWire] ne "NULL"} {
      dict set wired [$net getName] 1
    }
  }
}
write_trunk_shapes $trunks $out/trunk_shapes_eco_start.txt
set trunk_types_start [wired_trunks $trunks]
source $::env(MSE_PROJECT_DIR)/flow/global_route_setup.tcl
global_route -start_incremental

# LATE CLOCK LEAF
# The first BUFx12 by name whose input is on a trunk net and whose output net is a leaf net.
set leaves {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "BUFx12_ASAP7_75t_SL"} {
    continue
  }
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  if {$input ne "NULL" && $output ne "NULL" && [dict exists $trunks [$input getName]]
      && ![dict exists $trunks [$output getName]]} {
    lappend leaves [$inst getName]
  }
}
set leaf [$block findInst [lindex [lsort $leaves] 0]]
set touched_trunk [[$leaf findITerm A] getNet]
$leaf swapMaster [[ord::get_db] findMaster BUFx16f_ASAP7_75t_SL]
utl::info FLW 1080 "Leaf buffer [$leaf getName] to BUFx16f; its input is on trunk net [$touched_trunk getName]\
  ([llength [$touched_trunk getITerms]] pins)."

# HOLD BUFFERS
# Three signal nets with two to four pins, driven nearest the leaf buffer.
lassign [$leaf getLocation] leaf_x leaf_y
set candidates {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "SIGNAL" || [llength [$net getBTerms]] > 0 || [$net getWire] eq "NULL"} {
    continue
  }
  set count [llength [$net getITerms]]
  set driver [$net getFirstOutput]
  if {$count < 2 || $count > 4 || $driver eq "NULL"} {
    continue
  }
  lassign [[$driver getInst] getLocation] x y
  lappend candidates [list [expr {abs($x - $leaf_x) + abs($y - $leaf_y)}] [$net getName] $x $y]
}
set buffers 0
foreach candidate [lrange [lsort -integer -index 0 $candidates] 0 2] {
  lassign $candidate distance name x y
  insert_buffer -net $name -buffer_cell BUFx2_ASAP7_75t_R -location [list [expr {double($x) / $dbu}] \
    [expr {double($y) / $dbu}]] -buffer_name trunk_hold_buffer_[incr buffers]
  utl::info FLW 1081 "Buffered $name."
}

# LEGALIZATION
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 2] eq [[$inst getMaster] getName]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
if {[catch {check_placement -verbose} message]} {
  utl::warn FLW 1089 "check_placement: $message"
}
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]
      || [dict get $before $name] ne [list [$inst getLocation] [$inst getOrient] [[$inst getMaster] getName]]} {
    dict set changed $name 1
  }
}
utl::info FLW 1082 "Added, resized or moved [dict size $changed] cells: [dict keys $changed]."

# NETS ROUTED AGAIN
set removed {}
set dropped {}
set unwired {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {SIGNAL CLOCK}} {
    continue
  }
  set name [$net getName]
  set dirty [expr {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]}]
  foreach iterm [$net getITerms] {
    if {[dict exists $changed [[$iterm getInst] getName]]} {
      set dirty 1
    }
  }
  if {!$dirty} {
    continue
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    lappend removed $name
  } elseif {[dict exists $wired $name]} {
    lappend dropped $name
  } else {
    lappend unwired $name
  }
}
utl::info FLW 1083 "Routed again: wires removed here on [llength $removed] nets ($removed), by the global router\
  before this point on [llength $dropped] ($dropped), none before on [llength $unwired] ($unwired)."
set trunk_types_edit [wired_trunks $trunks]
write_trunk_shapes $trunks $out/trunk_shapes_eco_edit.txt

# INCREMENTAL GLOBAL ROUTE
global_route -end_incremental -congestion_report_file $out/reports/trunk_hold_eco_congestion.rpt
set trunk_types_global [wired_trunks $trunks]
write_trunk_shapes $trunks $out/trunk_shapes_eco_global.txt
set lost {}
dict for {name types} $trunk_types_edit {
  if {![dict exists $trunk_types_global $name]} {
    lappend lost "$name ($types)"
  }
}
set unwired_nets 0
foreach net [$block getNets] {
  if {[$net getSigType] in {SIGNAL CLOCK} && [$net getWire] eq "NULL" && [dict exists $wired [$net getName]]
      && [$net getName] ni $removed} {
    incr unwired_nets
  }
}
lassign [compare_shapes [read_trunk_shapes $out/trunk_shapes_eco_edit.txt] \
  [read_trunk_shapes $out/trunk_shapes_eco_global.txt]] changed_nets removed_shapes added_shapes
utl::info FLW 1084 "Incremental global route: [llength $lost] trunk nets lost their wire ($lost),\
  trunk shapes changed on [llength $changed_nets] nets ($removed_shapes removed, $added_shapes added);\
  $unwired_nets nets routed before the edit and not removed here are now without wire."

# DETAILED ROUTE
set start [clock seconds]
set route_args [list -output_drc $out/reports/trunk_hold_eco_drc.rpt \
  -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1]
detailed_route {*}$route_args
if {[repair_antennas]} {
  detailed_route {*}$route_args
}
utl::info FLW 1085 "ECO detailed route took [expr {[clock seconds] - $start}] s, peak memory [memory_peak]."
write_trunk_shapes $trunks $out/trunk_shapes_eco_end.txt
set start_shapes [read_trunk_shapes $out/trunk_shapes_eco_start.txt]
set end_shapes [read_trunk_shapes $out/trunk_shapes_eco_end.txt]
set touched_name [$touched_trunk getName]
set touched_start [expr {[dict exists $start_shapes $touched_name] ? [dict get $start_shapes $touched_name] : {}}]
set touched_end [expr {[dict exists $end_shapes $touched_name] ? [dict get $end_shapes $touched_name] : {}}]
dict unset start_shapes $touched_name
dict unset end_shapes $touched_name
lassign [compare_shapes $start_shapes $end_shapes] changed_nets removed_shapes added_shapes
utl::info FLW 1086 "Untouched trunk nets: shapes changed on [llength $changed_nets] nets ($removed_shapes removed,\
  $added_shapes added) from before the ECO to its end."

# TOUCHED TRUNK NET
proc layer_counts {lines} {
  set counts {}
  foreach line $lines {
    dict incr counts [lindex $line 0]
  }
  return [lsort -stride 2 $counts]
}
set types_end [expr {[$touched_trunk getWire] eq "NULL" ? "no wire" : [path_types $touched_trunk]}]
utl::info FLW 1087 "Touched trunk net $touched_name: before the ECO [llength $touched_start] shapes\
  ([layer_counts $touched_start]), paths [dict get $trunk_types_start $touched_name]; after it\
  [llength $touched_end] shapes ([layer_counts $touched_end]), paths $types_end."
write_db $out/trunk_hold_eco.odb
utl::info FLW 1088 "Wrote $out/trunk_hold_eco.odb, peak memory [memory_peak]."
