# CORNER
# One corner a session. With both corners loaded, write_timing_model can give the fast model the slow
# corner's clock-to-output, which would hide hold misses at the SoC level.
set script_dir [file dirname [file normalize [info script]]]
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
set final_sdc [read $channel]
close $channel
regsub -all -line {^set_driving_cell .*$} $final_sdc {} text
set model_sdc $views/mse_model.sdc
set channel [open $model_sdc w]
puts $channel $text
close $channel
read_sdc $model_sdc
read_spef $::env(RESULTS_DIR)/6_final.spef
set_propagated_clock [all_clocks]

# RAW TIMING MODEL
set fit $views/fit
file mkdir $fit
write_timing_model -library_name mse_$corner $fit/mse_${corner}_raw.lib

# HAND-OFF CONSTRAINTS
# The block's SDC counts every port budget from the clock pin of one port register (-reference_pin), which a
# top that holds the timing model cannot resolve. The hand-off SDC gives each port delay as a number from the
# clock edge at the block's clock port instead: the budget plus (inputs) or minus (outputs) that register's
# clock arrival at this corner, late for -max and early for -min, as OpenSTA applies a reference pin. The
# arrival is read with the driving cells back in place, because the budgets were set with them.
set commands {}
foreach line [split [string map [list "\\\n" " "] $final_sdc] "\n"] {
  set line [string trim [regsub -all {\s+} $line " "]]
  if {$line ne "" && [string index $line 0] ne "#"} {
    lappend commands $line
  }
}
foreach command $commands {
  if {[string match "set_driving_cell *" $command]} {
    eval $command
  }
}

# Port bits as one list, whole buses written as NAME[*].
proc port_list {ports} {
  set buses {}
  set names {}
  foreach port [lsort -dictionary -unique $ports] {
    if {[regexp {^(.+)\[\d+\]$} $port -> bus]} {
      dict lappend buses $bus $port
    } else {
      lappend names $port
    }
  }
  dict for {bus bits} $buses {
    if {[llength $bits] == [llength [get_ports "$bus\[*\]"]]} {
      lappend names "$bus\[*\]"
    } else {
      lappend names {*}$bits
    }
  }
  return "\[get_ports {[lsort -dictionary $names]}\]"
}

set clocks {}
set drivers {}
set derates {}
set delays {}
set exceptions {}
set delay_pattern {^(set_input_delay|set_output_delay) (\S+) -clock \[get_clocks \{(\S+)\}\]( -(min|max))? -add_delay( -reference_pin \[get_pins \{(\S+)\}\])? \[get_ports \{(\S+)\}\]$}
foreach command $commands {
  switch -- [lindex [split $command " "] 0] {
    current_design {}
    create_clock - set_clock_uncertainty - set_propagated_clock {
      lappend clocks $command
    }
    set_driving_cell - set_load {
      if {![regexp {^(.*) \[get_ports \{(\S+)\}\]$} $command -> head port]} {
        utl::error FLW 993 "Unexpected form in 6_final.sdc: $command"
      }
      dict lappend drivers $head $port
    }
    set_timing_derate {
      lappend derates $command
    }
    set_input_delay - set_output_delay {
      if {![regexp $delay_pattern $command -> name value clock - side - reference port]} {
        utl::error FLW 994 "Unexpected form in 6_final.sdc: $command"
      }
      # A delay without -min or -max stands for both, each against its own arrival.
      set sides [expr {$side eq "" && $reference ne "" ? {max min} : [list $side]}]
      foreach side $sides {
        dict lappend delays [list $name $clock $side $value $reference] $port
      }
    }
    set_max_delay - set_min_delay - set_false_path - set_multicycle_path - set_case_analysis - set_disable_timing {
      lappend exceptions $command
    }
    default {
      utl::error FLW 995 "No hand-off section for this command of 6_final.sdc: $command"
    }
  }
}

set handoff_sdc $views/mse_handoff_$corner.sdc
set channel [open $handoff_sdc w]
puts $channel "# Written by scripts/views.tcl from 6_final.sdc ($::env(RESULTS_DIR)), $corner corner."
puts $channel "\n# CLOCKS"
puts $channel [join $clocks "\n"]
puts $channel "\n# DRIVERS AND LOADS"
dict for {head ports} $drivers {
  puts $channel "$head [port_list $ports]"
}
puts $channel "\n# DERATES"
foreach command $derates {
  if {![info exists written($command)]} {
    puts $channel $command
    set written($command) 1
  }
}
puts $channel "\n# PORT DELAYS"
foreach key [lsort -index 1 [lsort -index 0 [lsort -index 2 [dict keys $delays]]]] {
  lassign $key name clock side value reference
  set ports [dict get $delays $key]
  set direction [expr {$name eq "set_input_delay" ? "inputs" : "outputs"}]
  if {$reference eq ""} {
    puts $channel "\n# $clock $direction, counted from the edge of $clock"
    set option [expr {$side eq "" ? "" : " -$side"}]
    puts $channel [format "%s -clock %s%s %.3f %s" $name $clock $option $value [port_list $ports]]
    continue
  }
  set edge [expr {$side eq "max" ? "late" : "early"}]
  set arrival [get_property [get_pins $reference] arrival_${side}_rise]
  if {![string is double -strict $arrival]} {
    utl::error FLW 996 "No $edge clock arrival at $reference ($arrival)."
  }
  set delay [expr {$name eq "set_input_delay" ? $value + $arrival : $value - $arrival}]
  puts $channel [format "\n# %s %s, -%s: %.1f ps counted from the %s arrival of %s at the port registers, %.3f ps at\n# %s" \
    $clock $direction $side $value $edge $clock $arrival $reference]
  puts $channel [format "%s -clock %s -%s %.3f %s" $name $clock $side $delay [port_list $ports]]
}
puts $channel "\n# EXCEPTIONS"
puts $channel [join $exceptions "\n"]
close $channel
puts "views: $handoff_sdc"

# MODEL FIT
# The raw model is timed in a plain OpenSTA session around a small top with the hand-off SDC, at the SDC's
# output load and at each fit load, and each of its arcs is moved by the port's slack difference to the
# block as views_block.tcl timed it (views_model.py).
source [file join $script_dir port_figures.tcl]
set session $fit/model_$corner.tcl
write_sta_session $session [concat $::env([string toupper $corner]_LIB_FILES) [list $fit/mse_${corner}_raw.lib]] \
  [file join $script_dir views_top.v] mse_top "" $handoff_sdc $fit_loads @%s $fit/model_$corner.txt
file delete $fit/model_$corner.txt
exec sta -no_init -no_splash -exit $session > $fit/model_$corner.log 2>@1
set loads [lsort -unique [lmap head [dict keys $drivers] {
  expr {[regexp {^set_load -pin_load (\S+)$} $head -> load] ? $load : [continue]}
}]]
if {[llength $loads] != 1} {
  utl::error FLW 997 "Expected one output load in 6_final.sdc, found [llength $loads]."
}
puts [exec python3 [file join $script_dir views_model.py] --raw $fit/mse_${corner}_raw.lib \
  --block $fit/block_$corner.txt --model $fit/model_$corner.txt --load $loads \
  --max-out $views/mse_$corner.lib --min-out $views/mse_${corner}_min.lib --report $fit/fit_$corner.txt]

# LAYOUT VIEWS
# Written once, with the slow corner.
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/mse.lef

  # RESERVED TRACKS IN THE ABSTRACT
  # The abstract blocks each occupied layer over the whole block, which would close the reserved M6 and M7
  # tracks to the SoC router. Inside the block nothing lies within the track's keep-out (its obstruction in
  # the database, one wire width, plus the spacing to a wire on the next track), so that keep-out is cut out
  # of the M6 and M7 obstructions. The remaining obstructions are given the design-rule width of one wire:
  # as plain wide shapes they would ask 72 nm of spacing of a wire on the track, and no top wire would fit.
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set dbu [$block getDbUnitsPerMicron]
  set channel [open $views/mse.lef]
  set lef [read $channel]
  close $channel
  foreach layer_name {M6 M7} {
    set layer [[ord::get_db_tech] findLayer $layer_name]
    set vertical [expr {[$layer getDirection] eq "VERTICAL"}]
    set grid [$block findTrackGrid $layer]
    set tracks [expr {$vertical ? [$grid getGridX] : [$grid getGridY]}]
    set reach [expr {[lindex $tracks 1] - [lindex $tracks 0] - [$layer getWidth] / 2}]
    set cuts {}
    foreach obstruction [$block getObstructions] {
      set box [$obstruction getBBox]
      if {[[$box getTechLayer] getName] ne $layer_name} {
        continue
      }
      set center [expr {$vertical ? ([$box xMin] + [$box xMax]) / 2 : ([$box yMin] + [$box yMax]) / 2}]
      lappend cuts [list [expr {$center - $reach}] [expr {$center + $reach}]]
    }
    set low [expr {$vertical ? [$die xMin] : [$die yMin]}]
    set high [expr {$vertical ? [$die xMax] : [$die yMax]}]
    set spans {}
    foreach cut [lsort -integer -index 0 $cuts] {
      lassign $cut from to
      if {$from > $low} {
        lappend spans [list $low $from]
      }
      set low [expr {max($low, $to)}]
    }
    if {$high > $low} {
      lappend spans [list $low $high]
    }
    set rects ""
    foreach span $spans {
      lassign $span from to
      if {$vertical} {
        set rect [list $from [$die yMin] $to [$die yMax]]
      } else {
        set rect [list [$die xMin] $from [$die xMax] $to]
      }
      append rects [format "     RECT  %.3f %.3f %.3f %.3f ;\n" {*}[lmap value $rect {expr {double($value) / $dbu}}]]
    }
    set header [format "LAYER %s DESIGNRULEWIDTH %.3f ;" $layer_name [expr {double([$layer getWidth]) / $dbu}]]
    set pattern [format {(\n\s*)LAYER %s ;\n\s*RECT\s[^;]*;\n} $layer_name]
    if {![regsub $pattern $lef "\\1$header\n$rects" lef]} {
      utl::error FLW 990 "No $layer_name obstruction found in the abstract."
    }
    utl::info FLW 991 [format "Opened %d reserved %s tracks in the abstract, %.3f um each side of the track." \
      [llength $cuts] $layer_name [expr {double($reach) / $dbu}]]
  }
  set channel [open $views/mse.lef w]
  puts -nonewline $channel $lef
  close $channel
  write_verilog -remove_cells [find_physical_only_masters] $views/mse.v
  foreach {source target} {6_final.gds mse.gds 6_final.spef mse.spef 6_final.sdc mse.sdc} {
    file delete $views/$target
    exec cp -L $::env(RESULTS_DIR)/$source $views/$target
  }
  puts "views: mse.lef, mse.v, mse.gds, mse.spef and mse.sdc in $views"
}
