read_db $::env(PROBE_ODB)
source $::env(MSE_PROJECT_DIR)/flow/trunk_hold_common.tcl
set block [ord::get_db_block]
set out $::env(PROBE_OUT)
set type $::env(TRUNK_HOLD_WIRE)  ;# FIXED as held, or ROUTED

# TRUNK WIRE TYPE
set trunks [trace_trunks $block]
set failed 0
if {$type eq "ROUTED"} {
  dict for {name net} $trunks {
    if {[$net getWire] ne "NULL" && [set problem [set_wire_type $net ROUTED]] ne ""} {
      incr failed
      utl::warn FLW 1070 "$name: $problem"
    }
  }
}
set types {}
dict for {name net} $trunks {
  if {[$net getWire] ne "NULL"} {
    dict for {path_type count} [path_types $net] {
      dict incr types $path_type $count
    }
  }
}
utl::info FLW 1071 "Trunk paths by type before extraction: $types ($failed failed the opcode check)."

# EXTRACTION
# The set-up of eco_extract in flow/eco.tcl.
foreach {layer ohms} {V0 0.0 V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3} {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $out/trunk_hold_[string tolower $type].spef

# COMPARISON
# Total capacitance of each trunk net from the D_NET lines, names taken through the SPEF's name map. Names are
# compared without escapes, which the SPEF and the database write differently.
proc spef_totals {file_name names} {
  set map {}
  set totals {}
  set in_map 0
  set channel [open $file_name]
  while {[gets $channel line] >= 0} {
    if {$line eq "*NAME_MAP"} {
      set in_map 1
    } elseif {[string match {\*PORTS*} $line]} {
      set in_map 0
    } elseif {[string match {\*D_NET *} $line]} {
      set in_map 0
      set name [string map {\\ {}} [lindex $line 1]]
      if {[dict exists $map $name]} {
        set name [dict get $map $name]
      }
      if {[dict exists $names $name]} {
        dict set totals $name [lindex $line 2]
      }
    } elseif {$in_map && [regexp {^(\*[0-9]+) (\S+)$} $line -> index name]} {
      dict set map $index [string map {\\ {}} $name]
    }
  }
  close $channel
  return $totals
}
set files [list $out/trunk_hold_fixed.spef $out/trunk_hold_routed.spef]
if {[file exists [lindex $files 0]] && [file exists [lindex $files 1]]} {
  set names {}
  dict for {name net} $trunks {
    dict set names [string map {\\ {}} $name] 1
  }
  set fixed [spef_totals [lindex $files 0] $names]
  set routed [spef_totals [lindex $files 1] $names]
  set largest 0.0
  set largest_net ""
  set missing 0
  set sum_fixed 0.0
  set sum_routed 0.0
  foreach name [dict keys $names] {
    if {![dict exists $fixed $name] || ![dict exists $routed $name]} {
      incr missing
      continue
    }
    set a [dict get $fixed $name]
    set b [dict get $routed $name]
    set sum_fixed [expr {$sum_fixed + $a}]
    set sum_routed [expr {$sum_routed + $b}]
    set difference [expr {$b > 0 ? abs($a - $b) / $b : ($a == $b ? 0.0 : 1.0)}]
    if {$difference >= $largest} {
      set largest $difference
      set largest_net $name
    }
  }
  utl::info FLW 1072 [format "Trunk nets compared: %d, missing from a SPEF: %d. Largest relative difference of\
    total capacitance %.4f%% (%s). Sums %.3f and %.3f (FIXED, ROUTED)." [expr {[dict size $trunks] - $missing}] \
    $missing [expr {100 * $largest}] $largest_net $sum_fixed $sum_routed]
}
