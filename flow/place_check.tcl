# DATABASE
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set placed $::env(RESULTS_DIR)/3_place.odb
if {[info exists ::env(PLACE_CHECK_ODB)] && $::env(PLACE_CHECK_ODB) ne ""} {
  set placed $::env(PLACE_CHECK_ODB)
}
read_db $placed
puts "database: $placed"
set block [ord::get_db_block]
set failures {}

# CONSTRAINTS
# The project's SDC is read again, so that a name it gives which matches nothing shows as a warning here.
# PLACE_CHECK_SDC and PLACE_CHECK_ODB name other files, to show the check failing.
set sdc $::env(MSE_PROJECT_DIR)/constraints/mse_flow.sdc
if {[info exists ::env(PLACE_CHECK_SDC)] && $::env(PLACE_CHECK_SDC) ne ""} {
  set sdc $::env(PLACE_CHECK_SDC)
}
tee -variable sdc_log [list read_sdc $sdc]
set sdc_warnings [regexp -all -line {^\[(WARNING|ERROR) [A-Z]+-[0-9]+\].*$} $sdc_log]
puts "sdc warnings while reading $sdc: $sdc_warnings"
if {$sdc_warnings > 0} {
  lappend failures "the SDC gave $sdc_warnings warnings"
}

source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# check_setup returns 1 when it finds nothing.
set setup_result [tee -variable setup_log [list check_setup -verbose -unconstrained_endpoints -multiple_clock \
  -no_clock -loops -generated_clocks]]
set setup_clean [expr {$setup_result == 1 && [string trim $setup_log] eq ""}]
if {!$setup_clean} {
  lappend failures "check_setup reported problems"
}
puts "check_setup: [expr {$setup_clean ? "clean" : "problems found"}]"

# PLACEMENT
source $::env(MSE_PROJECT_DIR)/flow/padding.tcl
if {[catch {check_placement -verbose} message]} {
  puts "check_placement: $message"
  lappend failures "check_placement failed"
} else {
  puts "check_placement: clean"
}

# MACROS
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  if {![$inst isFixed]} {
    lappend failures "macro [$inst getName] is not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "macro [$inst getName] lies outside the core"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
        && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend failures "macros [$inst getName] and [$other getName] overlap"
    }
  }
  lappend macros $inst
}
puts "macros: [llength $macros]"

# SUPPLIES
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr unconnected
    }
  }
}
puts "supply pins on no net: $unconnected"
if {$unconnected > 0} {
  lappend failures "$unconnected supply pins on no net"
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} connected] || $connected != 1} {
    lappend failures "$net fails check_power_grid"
  }
}

# TIMING
# Placement parasitics and ideal clocks, so these are estimates.
puts "instances: [llength [$block getInsts]]"
foreach {scene delay} {slow max fast min} {
  foreach clock {core_clk fabric_clk} {
    set total 0.0
    set worst ""
    foreach path [find_timing_paths -path_delay $delay -scenes $scene -path_group $clock -group_path_count 1000000 \
        -endpoint_path_count 1 -slack_max 1e9] {
      set slack [get_property $path slack]
      if {$slack < 0} {
        set total [expr {$total + $slack}]
      }
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
      }
    }
    puts [format "%s %s %s: worst slack %s ps, total negative slack %.1f ps" $clock $scene \
      [expr {$delay eq "max" ? "setup" : "hold"}] [expr {$worst eq "" ? "none" : [format %.1f $worst]}] $total]
  }
}
report_checks -path_delay max -scenes slow -group_path_count 1 -format end
report_checks -path_delay min -scenes fast -group_path_count 1 -format end
foreach clock {core_clk fabric_clk} {
  report_checks -path_delay max -scenes slow -path_group $clock -group_path_count 5 -format end
  report_checks -path_delay max -scenes slow -path_group $clock -fields {slew cap fanout} -digits 1
}

# VERDICT
# Any unconstrained endpoint, constraint that matches nothing, placement violation, misplaced macro or
# unconnected supply stops the flow. Slack does not.
if {[llength $failures] > 0} {
  foreach failure $failures {
    puts "PLACE CHECK FAIL: $failure"
  }
  exit 1
}
puts "PLACE CHECK PASS"
