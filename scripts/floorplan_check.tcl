# DATABASE
set placed $::env(RESULTS_DIR)/3_place.odb
if {[info exists ::env(FLOORPLAN_CHECK_ODB)] && $::env(FLOORPLAN_CHECK_ODB) ne ""} {
  set placed $::env(FLOORPLAN_CHECK_ODB)
}
read_db $placed
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set misses 0

proc um {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}

proc judge {name ok measured target} {
  global misses
  puts [format "%-4s %-34s %s (target %s)" [expr {$ok ? "PASS" : "MISS"}] $name $measured $target]
  if {!$ok} {
    incr misses
  }
}

puts "database: $placed"

# OUTLINE
set die_ratio [expr {double([$die dx]) / [$die dy]}]
judge "die aspect, long side south" [expr {abs($die_ratio - 1.7) <= 0.01}] [format "%.3f:1 (%.3f x %.3f um)" \
  $die_ratio [um [$die dx]] [um [$die dy]]] "1.7:1 +-0.01"
set core_ratio [expr {double([$core dx]) / [$core dy]}]
judge "core aspect" [expr {abs($core_ratio - 1.7) <= 0.01}] [format "%.3f:1 (%.3f x %.3f um)" \
  $core_ratio [um [$core dx]] [um [$core dy]]] "1.7:1 +-0.01"

# UTILIZATION
# The starting utilization counts the first synthesis (1_synth.odb) against the placed core. The outline was
# sized at 52% at RTL freeze, and the RTL changes after the freeze may take it up to 53%.
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set placed_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master getType] ne "CORE_WELLTAP"} {
    set placed_area [expr {$placed_area + $area}]
  }
}
set synth_db [file join [file dirname $placed] 1_synth.odb]
if {![file exists $synth_db]} {
  judge "starting utilization" 0 "no first synthesis at $synth_db" "51.5% to 53%"
} else {
  set synth_area [exec -- $::env(OPENROAD_EXE) -no_init -no_splash -exit -threads 1 -python -c "
import odb
db = odb.dbDatabase.create()
odb.read_db(db, '$synth_db')
block = db.getChip().getBlock()
unit = block.getDbUnitsPerMicron()
print(sum(i.getMaster().getWidth() * i.getMaster().getHeight() for i in block.getInsts()) / unit / unit)
" 2>@stderr]
  set synth_area [lindex [split [string trim $synth_area] "\n"] end]
  set starting [expr {100.0 * $synth_area / $core_area}]
  judge "starting utilization" [expr {$starting >= 51.5 && $starting <= 53.0}] [format "%.2f%% (%.0f um2 of %.0f um2)" \
    $starting $synth_area $core_area] "51.5% to 53%"
}
puts [format "info placed utilization %.1f%% (cells %.0f um2, SRAMs %.0f um2)" \
  [expr {100.0 * ($placed_area + $macro_area) / $core_area}] $placed_area $macro_area]

# THRESHOLD VOLTAGE
set logic_cells 0
set slvt_cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} {
    continue
  }
  incr logic_cells
  if {[string match *_ASAP7_75t_SL [$master getName]]} {
    incr slvt_cells
  }
}
set slvt_share [expr {$logic_cells ? 100.0 * $slvt_cells / $logic_cells : 100.0}]
judge "SLVT share of cells" [expr {$logic_cells > 0 && $slvt_share <= 35.0}] \
  [format "%.1f%% (%d of %d)" $slvt_share $slvt_cells $logic_cells] "at most 35%"

# SRAM ROW
set halo [expr {round(2.0 * $dbu)}]
set m4_tracks [[$block findTrackGrid [$tech findLayer M4]] getGridY]
set slack [expr {[lindex $m4_tracks 1] - [lindex $m4_tracks 0]}]
set banks {}
set background {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq "fakeram_256x128" && [regexp {bank([0-9]+)} [$inst getName] -> index]} {
    dict set banks $index $inst
  } elseif {$master eq "fakeram_256x64"} {
    lappend background $inst
  }
}
judge "history banks" [expr {[lsort -integer [dict keys $banks]] eq {0 1 2 3 4 5}}] \
  "[lsort -integer [dict keys $banks]]" "0 1 2 3 4 5"
judge "background SRAM" [expr {[llength $background] == 1}] [llength $background] 1

if {[dict size $banks] == 6 && [llength $background] == 1} {
  set previous ""
  foreach index {0 1 2 3 4 5} {
    set inst [dict get $banks $index]
    set box [$inst getBBox]
    set expected [expr {$index % 2 ? "R0" : "MY"}]
    judge "bank$index orientation" [expr {[$inst getOrient] eq $expected}] [$inst getOrient] \
      "$expected (pins [expr {$index % 2 ? "west" : "east"}])"
    set gap [expr {[$core yMax] - [$box yMax] - $halo}]
    judge "bank$index halo to north edge" [expr {$gap >= 0 && $gap < $slack}] [format "%.3f um" [um $gap]] \
      [format "0 to %.3f um" [um $slack]]
    if {$previous ne ""} {
      set space [expr {[$box xMin] - [[$previous getBBox] xMax]}]
      if {$index % 2} {
        judge "bank[expr {$index - 1}]-bank$index channel" [expr {$space >= round(10.0 * $dbu)}] \
          [format "%.3f um" [um $space]] "at least 10 um, pins facing"
      } else {
        judge "bank[expr {$index - 1}]-bank$index backs" [expr {abs($space - 2 * $halo) < $slack}] \
          [format "%.3f um" [um $space]] [format "%.3f um, halos abutting" [um [expr {2 * $halo}]]]
      }
    }
    set previous $inst
  }
  set inst [lindex $background 0]
  set box [$inst getBBox]
  judge "background orientation" [expr {[$inst getOrient] eq "MY"}] [$inst getOrient] "MY (pins east)"
  set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
  set west_gap [expr {[$box xMin] - [$core xMin] - $halo}]
  judge "background on west edge" [expr {$west_gap >= 0 && $west_gap < $site_width}] [format "%.3f um" [um $west_gap]] \
    [format "halo at the west edge, within %.3f um" [um $site_width]]
  set bank_bottom [[[dict get $banks 0] getBBox] yMin]
  judge "background above the logic strip" [expr {abs([$box yMin] - $bank_bottom) < $slack}] \
    [format "bottom %.3f um, banks %.3f um" [um [$box yMin]] [um $bank_bottom]] "same bottom as the bank row"
  judge "background west of bank0" [expr {[$box xMax] < [[[dict get $banks 0] getBBox] xMin]}] \
    [format "%.3f um" [um [$box xMax]]] "west of bank0"
}

# HALOS
# No placed cell and no row may come within 2 um of an SRAM.
set keepouts {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend keepouts [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
      [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
  }
}
set intruders 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  foreach keepout $keepouts {
    lassign $keepout x_min y_min x_max y_max
    if {[$box xMin] < $x_max && [$box xMax] > $x_min && [$box yMin] < $y_max && [$box yMax] > $y_min} {
      incr intruders
      break
    }
  }
}
judge "cells inside SRAM halos" [expr {$intruders == 0}] $intruders 0
set row_intruders 0
foreach row [$block getRows] {
  set box [$row getBBox]
  foreach keepout $keepouts {
    lassign $keepout x_min y_min x_max y_max
    if {[$box xMin] < $x_max && [$box xMax] > $x_min && [$box yMin] < $y_max && [$box yMax] > $y_min} {
      incr row_intruders
      break
    }
  }
}
judge "rows inside SRAM halos" [expr {$row_intruders == 0}] $row_intruders 0

# PINS
proc bus {name width} {
  set bits {}
  for {set i 0} {$i < $width} {incr i} {
    lappend bits "$name\[$i\]"
  }
  return $bits
}
proc pin_place {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} {
    return {}
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] \
        [[$box getTechLayer] getName]]
    }
  }
  return {}
}

set middle [expr {([$die xMin] + [$die xMax]) / 2}]
set csi [concat [bus s_csi_tdata 128] s_csi_tvalid s_csi_tlast s_csi_tuser s_csi_tready]
set spec [concat [bus m_spec_tdata 128] m_spec_tvalid m_spec_tlast [bus m_spec_tuser 16] m_spec_tready]
foreach {label pins direction} [list "CSI pins (west half)" $csi 1 "spectrum pins (east half)" $spec -1] {
  set wrong_edge 0
  set wrong_half 0
  set wrong_layer 0
  set out_of_order 0
  set missing 0
  set last ""
  foreach pin $pins {
    set place [pin_place $pin]
    if {$place eq ""} {
      incr missing
      continue
    }
    lassign $place x y layer
    if {$y > [$die yMin] + $halo} {
      incr wrong_edge
    }
    if {($direction > 0 && $x >= $middle) || ($direction < 0 && $x <= $middle)} {
      incr wrong_half
    }
    if {$layer ni {M4 M5}} {
      incr wrong_layer
    }
    if {$last ne "" && ($x - $last) * $direction <= 0} {
      incr out_of_order
    }
    set last $x
  }
  set first [pin_place [lindex $pins 0]]
  set corner_distance [expr {$first eq "" ? -1 : ($direction > 0 ? [lindex $first 0] - [$die xMin] : [$die xMax] - [lindex $first 0])}]
  judge "$label present" [expr {$missing == 0}] "[expr {[llength $pins] - $missing}] of [llength $pins]" "all"
  judge "$label on south edge" [expr {$wrong_edge == 0}] "$wrong_edge off the edge" "0"
  judge "$label in own half" [expr {$wrong_half == 0}] "$wrong_half in the other half" "0"
  judge "$label layer" [expr {$wrong_layer == 0}] "$wrong_layer off M4 and M5" "0"
  judge "$label order" [expr {$out_of_order == 0}] "$out_of_order out of order" \
    "bit 0 at the corner, then bits and sideband toward the middle"
  judge "$label bit 0 at corner" [expr {$corner_distance >= 0 && $corner_distance < round(5.0 * $dbu)}] \
    [format "%.3f um from the corner" [um $corner_distance]] "under 5 um"
}

set west [concat core_clk fabric_clk core_rst_n fabric_rst_n scan_en [bus scan_in 16] [bus scan_out 16]]
set off_west 0
set wrong_layer 0
set missing 0
foreach pin $west {
  set place [pin_place $pin]
  if {$place eq ""} {
    incr missing
    continue
  }
  lassign $place x y layer
  if {$x > [$die xMin] + $halo} {
    incr off_west
  }
  if {$layer ni {M4 M5}} {
    incr wrong_layer
  }
}
judge "clock, reset and scan pins present" [expr {$missing == 0}] "[expr {[llength $west] - $missing}] of [llength $west]" "all"
judge "clock, reset and scan pins west" [expr {$off_west == 0}] "$off_west off the west edge" 0
judge "clock, reset and scan pins layer" [expr {$wrong_layer == 0}] "$wrong_layer off M4 and M5" 0

set high_pins 0
foreach bterm [$block getBTerms] {
  set supply [expr {[$bterm getSigType] in {POWER GROUND}}]
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set level [[$box getTechLayer] getRoutingLevel]
      if {(!$supply && $level > 7) || ($supply && $level < 8)} {
        incr high_pins
      }
    }
  }
}
judge "pin layers" [expr {$high_pins == 0}] "$high_pins misplaced" "signals on M1 to M7, supplies on M8 and M9"

# PADDING
# Every standard cell with five or more signal pins keeps one free site on each side.
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set rows {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  set box [$inst getBBox]
  dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] $inst]
}
set qualifying_masters {}
set unpadded 0
set qualifying 0
dict for {y cells} $rows {
  set cells [lsort -integer -index 0 $cells]
  set count [llength $cells]
  for {set i 0} {$i < $count} {incr i} {
    lassign [lindex $cells $i] x_min x_max inst
    set master [$inst getMaster]
    if {![dict exists $qualifying_masters [$master getName]]} {
      set signal_pins 0
      foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} {
          incr signal_pins
        }
      }
      dict set qualifying_masters [$master getName] [expr {$signal_pins >= 5}]
    }
    if {![dict get $qualifying_masters [$master getName]]} {
      continue
    }
    incr qualifying
    set left_gap [expr {$i > 0 ? $x_min - [lindex $cells [expr {$i - 1}] 1] : $site_width}]
    set right_gap [expr {$i < $count - 1 ? [lindex $cells [expr {$i + 1}] 0] - $x_max : $site_width}]
    if {$left_gap < $site_width || $right_gap < $site_width} {
      incr unpadded
    }
  }
}
judge "unpadded cells with 5+ signal pins" [expr {$unpadded == 0}] "$unpadded of $qualifying" 0

# RESERVED TRACKS
# One M7 track in four and one M6 track in eight carry an obstruction, and no supply shape comes
# closer to one than a wire on the next track.
foreach {layer_name every} {M7 4 M6 8} {
  set layer [$tech findLayer $layer_name]
  set vertical [expr {[$layer getDirection] eq "VERTICAL"}]
  set tracks [expr {$vertical ? [[$block findTrackGrid $layer] getGridX] : [[$block findTrackGrid $layer] getGridY]}]
  set centers {}
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[$box getTechLayer] ne $layer} {
      continue
    }
    set spans_die [expr {$vertical ? [$box yMin] <= [$die yMin] && [$box yMax] >= [$die yMax]
      : [$box xMin] <= [$die xMin] && [$box xMax] >= [$die xMax]}]
    if {$spans_die} {
      lappend centers [expr {$vertical ? ([$box xMin] + [$box xMax]) / 2 : ([$box yMin] + [$box yMax]) / 2}]
    }
  }
  set expected {}
  for {set i [expr {$every - 1}]} {$i < [llength $tracks]} {incr i $every} {
    lappend expected [lindex $tracks $i]
  }
  judge "$layer_name reserved tracks" [expr {[lsort -integer $centers] eq $expected}] \
    "[llength $centers] obstructions" "[llength $expected], one track in $every"

  set reach [expr {[lindex $tracks 1] - [lindex $tracks 0] - [$layer getWidth] / 2}]
  set keepout {}
  foreach center $expected {
    dict set keepout [expr {$center / 1000}] [list [expr {$center - $reach}] [expr {$center + $reach}]]
  }
  set on_track 0
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        set rects {}
        if {[$box isVia]} {
          set via [$box getBlockVia]
          if {$via eq "NULL"} {
            set via [$box getTechVia]
          }
          lassign [$box getViaXY] x y
          foreach shape [$via getBoxes] {
            if {[$shape getTechLayer] eq $layer} {
              lappend rects [list [expr {$x + [$shape xMin]}] [expr {$y + [$shape yMin]}] \
                [expr {$x + [$shape xMax]}] [expr {$y + [$shape yMax]}]]
            }
          }
        } elseif {[$box getTechLayer] eq $layer} {
          lappend rects [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
        foreach rect $rects {
          lassign $rect x_min y_min x_max y_max
          set low [expr {$vertical ? $x_min : $y_min}]
          set high [expr {$vertical ? $x_max : $y_max}]
          for {set bucket [expr {$low / 1000 - 1}]} {$bucket <= $high / 1000 + 1} {incr bucket} {
            if {[dict exists $keepout $bucket]} {
              lassign [dict get $keepout $bucket] from to
              if {$high > $from && $low < $to} {
                incr on_track
              }
            }
          }
        }
      }
    }
  }
  judge "supply shapes on $layer_name reserved tracks" [expr {$on_track == 0}] $on_track 0
}

# SCAN CHAINS
# Sixteen chains from scan_in to scan_out, every SDFH register on exactly one and each scan hop feeding one
# scan input only, each chain within one clock
# domain (traced from the register's clock pin through buffers and clock gates to a clock port), and no chain
# ending on a synchronizer first stage (a register whose D comes from the other domain or a reset pin).
proc source_of {net} {
  for {set step 0} {$step < 64 && $net ne "NULL"} {incr step} {
    foreach bterm [$net getBTerms] {
      return [list port [$bterm getName]]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return {}
    }
    set master [[$driver getMaster] getName]
    if {[regexp {^ICG} $master]} {
      set net [[$driver findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|HB)} $master]} {
      set net ""
      foreach iterm [$driver getITerms] {
        if {[$iterm isInputSignal]} {
          set net [$iterm getNet]
        }
      }
    } else {
      return [list inst $driver]
    }
  }
  return {}
}
set scan_registers {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    dict set scan_registers $inst [lindex [source_of [[$inst findITerm CLK] getNet]] 1]
  }
}
# Scan inputs and scan outputs that a net reaches, through buffers and inverters that repair may have added.
proc scan_loads {net} {
  upvar #0 scan_registers registers
  set found {}
  set pending [list $net]
  set seen {}
  while {[llength $pending] > 0} {
    set pending [lassign $pending net]
    if {$net eq "NULL" || [dict exists $seen $net]} {
      continue
    }
    dict set seen $net 1
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend found [list port [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SI" && [dict exists $registers $inst]} {
        lappend found [list inst $inst]
      } elseif {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal]} {
            lappend pending [$output getNet]
          }
        }
      }
    }
  }
  return $found
}

set on_chain {}
set broken 0
set mixed 0
set bad_ends 0
for {set index 0} {$index < 16} {incr index} {
  set bterm [$block findBTerm "scan_in\[$index\]"]
  set net [expr {$bterm eq "NULL" ? "NULL" : [$bterm getNet]}]
  set chain {}
  set ends_at_port 0
  while {$net ne "NULL"} {
    set loads [scan_loads $net]
    set next ""
    foreach load $loads {
      lassign $load kind object
      if {$kind eq "inst" && ![dict exists $on_chain $object]} {
        set next $object
      } elseif {$kind eq "port" && $object eq "scan_out\[$index\]"} {
        set ends_at_port 1
      }
    }
    if {$next eq "" || [llength $loads] != 1} {
      break
    }
    dict set on_chain $next $index
    lappend chain $next
    set net [[$next findITerm QN] getNet]
  }
  if {[llength $chain] == 0 || !$ends_at_port} {
    incr broken
    continue
  }
  set clocks [lsort -unique [lmap inst $chain {dict get $scan_registers $inst}]]
  if {[llength $clocks] != 1} {
    incr mixed
  }
  set last [lindex $chain end]
  lassign [source_of [[$last findITerm D] getNet]] kind source
  if {($kind eq "port" && $source in {core_rst_n fabric_rst_n})
      || ($kind eq "inst" && [dict exists $scan_registers $source] && [dict get $scan_registers $source] ne $clocks)} {
    incr bad_ends
  }
  puts [format "info scan chain %2d: %5d registers on %s" $index [llength $chain] $clocks]
}
judge "scan chains complete" [expr {$broken == 0}] "[expr {16 - $broken}] of 16 reach their scan_out" 16
judge "scan registers on a chain" [expr {[dict size $on_chain] == [dict size $scan_registers]}] \
  "[dict size $on_chain] of [dict size $scan_registers]" "all"
judge "chains within one clock domain" [expr {$mixed == 0}] "$mixed mixed" 0
judge "chains ending on a first stage" [expr {$bad_ends == 0}] $bad_ends 0

# ROUTING LAYERS
set supply_low 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [$box getDX] > 300 && [$box getDY] > 300} {
        set level [[$box getTechLayer] getRoutingLevel]
        if {$level >= 3 && $level <= 7} {
          incr supply_low
        }
      }
    }
  }
}
judge "supply straps on M3 to M7" [expr {$supply_low == 0}] $supply_low "0, straps on M8 and M9 only"
foreach {name expected} {MIN_ROUTING_LAYER M2 MAX_ROUTING_LAYER M7 MIN_CLK_ROUTING_LAYER M6} {
  set value [expr {[info exists ::env($name)] ? $::env($name) : "unset"}]
  judge "flow $name" [expr {$value eq $expected}] $value $expected
}
set layer_script [expr {[info exists ::env(FASTROUTE_TCL)] ? $::env(FASTROUTE_TCL) : ""}]
set layer_text [expr {[file exists $layer_script] ? [read [open $layer_script]] : ""}]
judge "router layer ranges" [regexp {set_routing_layers -signal M2-M7 -clock M6-M7} $layer_text] \
  [expr {$layer_text eq "" ? "no FASTROUTE_TCL" : [file tail $layer_script]}] "-signal M2-M7 -clock M6-M7"

# VERDICT
if {$misses > 0} {
  puts "FLOORPLAN CHECK: $misses misses"
  exit 1
}
puts "FLOORPLAN CHECK: all targets met"
