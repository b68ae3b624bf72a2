# DATABASE
set clock_db [expr {[info exists ::env(CLOCK_REPORT_ODB)] ? $::env(CLOCK_REPORT_ODB) : ""}]
if {$clock_db eq "" || ![file readable $clock_db]} {
  puts "MISS database                    '$clock_db' cannot be read (target a database after the clock tree)"
  puts "mse:clock_report  not measured, no database at '$clock_db'"
  puts "CLOCK REPORT: cannot run"
  exit 1
}
set misses 0
set figures {}

proc judge {name ok measured target} {
  global misses
  puts [format "%-4s %-30s %s (target %s)" [expr {$ok ? "PASS" : "MISS"}] $name $measured $target]
  if {!$ok} {
    incr misses
  }
}

# SLOW CORNER
foreach lib $::env(SLOW_LIB_FILES) {
  read_liberty $lib
}
read_db $clock_db
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
read_sdc $::env(MSE_PROJECT_DIR)/constraints/mse_flow.sdc
puts "database: $clock_db"

# UTILIZATION
# Standard cells (taps included, fillers and decaps left out) and SRAMs against the core area.
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set cell_area 0.0
set macro_area 0.0
set logic_cells 0
set slvt_cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {[$master getType] eq "CORE_SPACER"} {
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {[$master getType] eq "CORE"} {
    incr logic_cells
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
      incr slvt_cells
    }
  }
}
puts [format "info utilization %.1f%% (cells %.0f um2, SRAMs %.0f um2, core %.0f um2)" \
  [expr {100.0 * ($cell_area + $macro_area) / $core_area}] $cell_area $macro_area $core_area]

# THRESHOLD VOLTAGE
set slvt_share [expr {$logic_cells ? 100.0 * $slvt_cells / $logic_cells : 100.0}]
judge "SLVT share of cells" [expr {$logic_cells > 0 && $slvt_share <= 35.0}] \
  [format "%.1f%% (%d of %d)" $slvt_share $slvt_cells $logic_cells] "at most 35%"
if {$slvt_share > 35.0} {
  lappend figures [format "SLVT %.1f%%" $slvt_share]
}

# CLOCK TREE
# The tree is every buffer and inverter reached from core_clk through buffers, inverters and clock gates.
set tree_buffers 0
set pending [list [[$block findBTerm core_clk] getNet]]
set seen {}
while {[llength $pending] > 0} {
  set pending [lassign $pending net]
  if {$net eq "NULL" || [dict exists $seen $net]} {
    continue
  }
  dict set seen $net 1
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {[[$iterm getMTerm] getIoType] ne "INPUT" || ![regexp {^(BUF|INV|HB|CKINV|ICG)} [$master getName]]} {
      continue
    }
    if {[string match ICG* [$master getName]] && [[$iterm getMTerm] getName] ne "CLK"} {
      continue
    }
    if {![string match ICG* [$master getName]]} {
      incr tree_buffers
    }
    foreach output [[$iterm getInst] getITerms] {
      if {[$output isOutputSignal]} {
        lappend pending [$output getNet]
      }
    }
  }
}
puts "info core_clk tree: $tree_buffers buffers and inverters, [dict size $seen] nets"

# SINK ARRIVALS
# Late rise arrivals at every core_clk sink, register clock pins and SRAM clock pins alike. Skew is their
# full spread, not only between registers that share a path, and the insertion delay is the latest one.
set sinks [all_registers -clock core_clk -clock_pins]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set pin [get_pins -quiet "[$inst getName]/clk"]
    if {[llength $pin] == 1} {
      lappend sinks $pin
    }
  }
}

# Latency counts from the core_clk port. The constraints put a driving cell on the port, whose delay into the
# port's load (the arrival at the pins on the port's net) belongs to the SoC's clock source.
proc arrivals {label} {
  global sinks block
  set earliest ""
  set latest ""
  set unread 0
  set port_arrival ""
  foreach iterm [[[$block findBTerm core_clk] getNet] getITerms] {
    set arrival [get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] arrival_max_rise]
    if {[string is double -strict $arrival] && ($port_arrival eq "" || $arrival < $port_arrival)} {
      set port_arrival $arrival
    }
  }
  if {$port_arrival eq ""} {
    puts "info $label: no arrival on the core_clk port's net"
    return [list "" "" [llength $sinks]]
  }
  puts [format "info $label: %.1f ps at the pins on the core_clk port's net, taken off every sink" $port_arrival]
  foreach pin $sinks {
    set arrival [get_property $pin arrival_max_rise]
    if {[string is double -strict $arrival]} {
      set arrival [expr {$arrival - $port_arrival}]
    }
    if {![string is double -strict $arrival] || abs($arrival) > 1e9} {
      incr unread
      continue
    }
    if {$earliest eq "" || $arrival < [lindex $earliest 0]} {
      set earliest [list $arrival [get_full_name $pin]]
    }
    if {$latest eq "" || $arrival > [lindex $latest 0]} {
      set latest [list $arrival [get_full_name $pin]]
    }
  }
  puts "info $label: [llength $sinks] core_clk sinks, arrival unread at $unread"
  if {$earliest ne ""} {
    puts [format "info $label: earliest %.1f ps at %s" {*}$earliest]
    puts [format "info $label: latest %.1f ps at %s" {*}$latest]
  }
  return [list $earliest $latest $unread]
}

# PARASITICS
# Before routing the clock wires are only estimated, and the estimate moves the insertion delay by more than
# a hundred picoseconds. The platform's clock wire values and those of the trunk layers (M6 and M7) are both
# tried, and each figure takes the worse of the two.
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
set_propagated_clock [get_clocks {core_clk fabric_clk}]
set measures {}
if {$routed} {
  # The extracted parasitics reach the timer only through a SPEF.
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef [file join [file dirname $clock_db] clock_report.spef]
  write_spef $spef
  read_spef $spef
  lappend measures [arrivals "extracted ([file tail $::env(RCX_RULES)])"]
} else {
  source $::env(SET_RC_TCL)
  estimate_parasitics -placement
  lappend measures [arrivals "placement estimate, platform clock wires"]
  set_wire_rc -clock -layers {M6 M7}
  estimate_parasitics -placement
  lappend measures [arrivals "placement estimate, M6 and M7 clock wires"]
}

set skew ""
set insertion ""
set unread 0
foreach measure $measures {
  lassign $measure earliest latest missing
  incr unread $missing
  if {$earliest eq ""} {
    continue
  }
  set spread [expr {[lindex $latest 0] - [lindex $earliest 0]}]
  if {$skew eq "" || $spread > $skew} {
    set skew $spread
  }
  if {$insertion eq "" || [lindex $latest 0] > $insertion} {
    set insertion [lindex $latest 0]
  }
}

if {$tree_buffers == 0 || $skew eq "" || $unread > 0} {
  set reason [expr {$tree_buffers == 0 ? "no clock tree in the database" : "$unread sinks without an arrival"}]
  judge "core_clk skew" 0 "not measured, $reason" "at most 80 ps"
  judge "core_clk insertion delay" 0 "not measured, $reason" "at most 350 ps"
  lappend figures "skew and insertion delay not measured, $reason"
} else {
  judge "core_clk skew" [expr {$skew <= 80.0}] [format "%.1f ps" $skew] "at most 80 ps"
  judge "core_clk insertion delay" [expr {$insertion <= 350.0}] [format "%.1f ps" $insertion] "at most 350 ps"
  if {$skew > 80.0} {
    lappend figures [format "skew %.0f ps" $skew]
  }
  if {$insertion > 350.0} {
    lappend figures [format "insertion delay %.0f ps" $insertion]
  }
}

# VERDICT
if {$misses > 0} {
  puts "mse:clock_report  [join $figures {, }] on [file tail $clock_db], slow corner"
  puts "CLOCK REPORT: $misses misses"
  exit 1
}
puts "CLOCK REPORT: all targets met"
