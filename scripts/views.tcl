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

  # RESERVED TRACKS IN THE ABSTRACT
  # The abstract blocks each occupied layer over the whole block, which would close the reserved M6 and M7
  # tracks to the SoC router. Inside the block they hold no shape (their obstructions in the database mark
  # them), so each is cut out of the M6 and M7 obstructions, one wire width wide.
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set dbu [$block getDbUnitsPerMicron]
  set channel [open $views/mse.lef]
  set lef [read $channel]
  close $channel
  foreach layer_name {M6 M7} {
    set cuts {}
    foreach obstruction [$block getObstructions] {
      set box [$obstruction getBBox]
      if {[[$box getTechLayer] getName] ne $layer_name} {
        continue
      }
      if {$layer_name eq "M7"} {
        lappend cuts [list [$box xMin] [$box xMax]]
      } else {
        lappend cuts [list [$box yMin] [$box yMax]]
      }
    }
    set low [expr {$layer_name eq "M7" ? [$die xMin] : [$die yMin]}]
    set rects ""
    foreach cut [lsort -integer -index 0 $cuts] {
      lassign $cut from to
      if {$from > $low} {
        if {$layer_name eq "M7"} {
          append rects [format "     RECT  %.3f %.3f %.3f %.3f ;\n" [expr {double($low) / $dbu}] \
            [expr {double([$die yMin]) / $dbu}] [expr {double($from) / $dbu}] [expr {double([$die yMax]) / $dbu}]]
        } else {
          append rects [format "     RECT  %.3f %.3f %.3f %.3f ;\n" [expr {double([$die xMin]) / $dbu}] \
            [expr {double($low) / $dbu}] [expr {double([$die xMax]) / $dbu}] [expr {double($from) / $dbu}]]
        }
      }
      set low [expr {max($low, $to)}]
    }
    set high [expr {$layer_name eq "M7" ? [$die xMax] : [$die yMax]}]
    if {$layer_name eq "M7"} {
      append rects [format "     RECT  %.3f %.3f %.3f %.3f ;\n" [expr {double($low) / $dbu}] \
        [expr {double([$die yMin]) / $dbu}] [expr {double($high) / $dbu}] [expr {double([$die yMax]) / $dbu}]]
    } else {
      append rects [format "     RECT  %.3f %.3f %.3f %.3f ;\n" [expr {double([$die xMin]) / $dbu}] \
        [expr {double($low) / $dbu}] [expr {double([$die xMax]) / $dbu}] [expr {double($high) / $dbu}]]
    }
    set pattern [format {(\n\s*LAYER %s ;\n)\s*RECT\s[^;]*;\n} $layer_name]
    if {![regsub $pattern $lef "\\1$rects" lef]} {
      utl::error FLW 990 "No $layer_name obstruction found in the abstract."
    }
    utl::info FLW 991 "Opened [llength $cuts] reserved $layer_name tracks in the abstract."
  }
  set channel [open $views/mse.lef w]
  puts -nonewline $channel $lef
  close $channel
  write_verilog -remove_cells [find_physical_only_masters] $views/mse.v
  file copy -force $::env(RESULTS_DIR)/6_final.gds $views/mse.gds
  file copy -force $::env(RESULTS_DIR)/6_final.spef $views/mse.spef
  file copy -force $::env(RESULTS_DIR)/6_final.sdc $views/mse.sdc
  puts "views: mse.lef, mse.v, mse.gds, mse.spef and mse.sdc in $views"
}
