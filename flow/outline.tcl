# CELL AND MACRO AREA
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# CORE SIZE
# The outline was sized from the first synthesis at 52% utilization and is frozen with the RTL: flow/flow.mk
# sets MSE_CORE_SIZE (width and height in um) to the frozen figures. With MSE_CORE_SIZE empty, the core is
# sized from the netlist as below.
foreach lib [[ord::get_db] getLibs] {
  set site [$lib findSite $::env(PLACE_SITE)]
  if {$site ne "NULL"} {
    break
  }
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]
set aspect 1.7
if {[info exists ::env(MSE_CORE_SIZE)] && $::env(MSE_CORE_SIZE) ne ""} {
  lassign $::env(MSE_CORE_SIZE) core_width core_height
} else {
  set core_height [expr {sqrt(($cell_area + $macro_area) / 0.52 / $aspect)}]
  set core_width [expr {$core_height * $aspect}]
}
set core_height [expr {round($core_height / $row_height) * $row_height}]
set core_width [expr {round($core_width / $site_width) * $site_width}]

# DIE
# Margins of four rows and the matching number of sites keep the die at the core's 1.7:1.
set margin_y [expr {4 * $row_height}]
set margin_x [expr {round($margin_y * $aspect / $site_width) * $site_width}]
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]

set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin_x $margin_y \
  [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]

utl::info FLW 901 [format "Outline: cells %.1f um2, macros %.1f um2, core %.3f x %.3f um, die %.3f x %.3f um" \
  $cell_area $macro_area $core_width $core_height $die_width $die_height]
