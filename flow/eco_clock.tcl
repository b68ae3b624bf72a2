# CLOCK INSERTION DELAY IN THE ECO
# Sourced by flow/eco.tcl on the extracted routes, which calls eco_clock_gates before the incremental global route
# starts and eco_clock_bypass inside it, before the late leaf buffers are resized. The clock report judges core_clk's
# insertion delay at 350 ps at the slow corner, counted from the pins on the port's net, and the skew at 80 ps. r18's
# global-route stage ended with sinks up to 398.4 ps on the estimate (clock-probe-r18), and routed trees have read
# 22.5 to 26 ps below that estimate. Two changes move the latest sinks earlier without new placement:
#   gates   A clock gate with a sink at or over the aim behind it takes the SLVT cell of the same layout
#           (ICGx1_ASAP7_75t_SL: 34 ps into 5.8 fF at the slow corner against 52 ps in RVT). The swap needs
#           no new routing, and flow/eco.tcl counts a change of threshold voltage alone as no change.
#   bypass  The tree builder puts delay buffers (delaybuf_*) in series ahead of the register tree to match
#           the gated branches. While the latest sink is still at or over the aim, the single-load delay
#           buffer nearest the sinks on the latest sink's clock path is taken out (its loads move onto its
#           input net), provided that the sinks behind it, read that much earlier, leave the spread at 75 ps
#           or less (the 80 ps limit less 5 ps for the routes to come) and bring the latest sink earlier.
# On r18's global route (clock-probe-r18) the gates in SLVT read the gated sinks' latest 14 ps earlier and one
# bypassed delay buffer the others' 18 ps earlier, with setup from -5.7 to +1.3 ps. On r17's routed database the ECO
# with a 330 ps aim (eco-test-r17) took 14 gates to SLVT and read the latest sink at 329.7 ps against 343.0 ps;
# flow/eco_clock_trial.tcl on the same database (bypass-test, ungated sinks alone, 250 ps aim) took out two delay
# buffers, predicted 231.4 to 297.6 ps and read 221.0 to 296.5 ps before the merged net was routed. The repairs that
# follow in flow/eco.tcl mend the hold and setup that the changes shift, and the trunk stage's rule routes the trunk
# nets whose pins changed.
set ::eco_clock_aim [expr {[info exists ::env(ECO_CLOCK_AIM)] ? $::env(ECO_CLOCK_AIM) : 347.0}]
set ::eco_clock_spread 75.0

proc eco_clock_input {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      return $iterm
    }
  }
  return ""
}

# The sinks of core_clk: register clock pins and the SRAMs' clock pins, as the clock report counts them.
proc eco_clock_sinks {} {
  set block [ord::get_db_block]
  set sinks {}
  foreach pin [all_registers -clock core_clk -clock_pins] {
    lappend sinks [sta::sta_to_db_pin $pin]
  }
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set iterm [$inst findITerm clk]
      if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
        lappend sinks $iterm
      }
    }
  }
  return $sinks
}

# The cells on a sink's clock path, nearest the sink first.
proc eco_clock_path {iterm} {
  set cells {}
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    lappend cells $inst
    set input [eco_clock_input $inst]
    if {$input eq ""} {
      break
    }
    set net [$input getNet]
  }
  return $cells
}

proc eco_pin_arrival {iterm} {
  return [get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] arrival_max_rise]
}

# Arrivals in ps from the earliest pin on the port's net, one for each sink.
proc eco_clock_arrivals {sinks} {
  set block [ord::get_db_block]
  set port ""
  foreach iterm [[[$block findBTerm core_clk] getNet] getITerms] {
    set arrival [eco_pin_arrival $iterm]
    if {$port eq "" || $arrival < $port} {
      set port $arrival
    }
  }
  return [lmap iterm $sinks { expr {[eco_pin_arrival $iterm] - $port} }]
}

# GATES
# Run before the incremental global route starts: inside it, the global router takes a swapped cell's nets as
# changed and removes their wires (on r17's database the trunk nets of 14 gates).
proc eco_clock_gates {} {
  global eco_clock_aim eco_clock_sinks eco_clock_paths eco_clock_gate_count
  set eco_clock_sinks [eco_clock_sinks]
  set eco_clock_paths [lmap iterm $eco_clock_sinks { eco_clock_path $iterm }]
  set arrivals [eco_clock_arrivals $eco_clock_sinks]
  set earliest [tcl::mathfunc::min {*}$arrivals]
  set latest [tcl::mathfunc::max {*}$arrivals]
  utl::info FLW 1360 [format "core_clk on the extracted routes: %d sinks from %.1f to %.1f ps (aim under %.1f ps)." \
    [llength $arrivals] $earliest $latest $eco_clock_aim]

  set fast_gate [[ord::get_db] findMaster ICGx1_ASAP7_75t_SL]
  set late_gates {}
  foreach path $eco_clock_paths arrival $arrivals {
    if {$arrival < $eco_clock_aim} {
      continue
    }
    foreach inst $path {
      if {[[$inst getMaster] getName] eq "ICGx1_ASAP7_75t_R"} {
        dict set late_gates [$inst getName] $inst
      }
    }
  }
  dict for {name inst} $late_gates {
    $inst swapMaster $fast_gate
  }
  set arrivals [eco_clock_arrivals $eco_clock_sinks]
  utl::info FLW 1361 [format "%d clock gates with a sink at or over %.1f ps to SLVT: sinks from %.1f to %.1f ps." \
    [dict size $late_gates] $eco_clock_aim [tcl::mathfunc::min {*}$arrivals] [tcl::mathfunc::max {*}$arrivals]]
  set eco_clock_gate_count [dict size $late_gates]
}

# BYPASSED DELAY BUFFERS
# Run inside the incremental global route, as the other changes of connections are.
proc eco_clock_bypass {} {
  global eco_clock_aim eco_clock_spread eco_clock_sinks eco_clock_paths eco_clock_gate_count
  set arrivals [eco_clock_arrivals $eco_clock_sinks]
  set bypassed 0
  while {[tcl::mathfunc::max {*}$arrivals] >= $eco_clock_aim} {
    set latest [tcl::mathfunc::max {*}$arrivals]
    set path [lindex $eco_clock_paths [lsearch -exact $arrivals $latest]]
    set candidate ""
    foreach inst $path {
      set output [$inst findITerm Y]
      if {[string match delaybuf_* [$inst getName]] && [string match BUF* [[$inst getMaster] getName]]
          && $output ne "NULL" && [$output getNet] ne "NULL" && [llength [[$output getNet] getITerms]] == 2} {
        set candidate $inst
        break
      }
    }
    if {$candidate eq ""} {
      utl::info FLW 1362 [format "No single-load delay buffer on the latest sink's clock path (%.1f ps)." $latest]
      break
    }
    set input [eco_clock_input $candidate]
    set output [$candidate findITerm Y]
    set gain [expr {([eco_pin_arrival $output] - [eco_pin_arrival $input]) * 1.0}]
    set predicted {}
    foreach path $eco_clock_paths arrival $arrivals {
      lappend predicted [expr {$candidate in $path ? $arrival - $gain : $arrival}]
    }
    set low [tcl::mathfunc::min {*}$predicted]
    set high [tcl::mathfunc::max {*}$predicted]
    if {$high >= $latest - 1.0 || $high - $low > $eco_clock_spread} {
      utl::info FLW 1363 [format "Kept %s (%.1f ps): the sinks would read %.1f to %.1f ps." [$candidate getName] \
        $gain $low $high]
      break
    }
    set input_net [$input getNet]
    set output_net [$output getNet]
    foreach iterm [$output_net getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm disconnect
        $iterm connect $input_net
      }
    }
    set name [$candidate getName]
    $input disconnect
    $output disconnect
    odb::dbInst_destroy $candidate
    odb::dbNet_destroy $output_net
    set eco_clock_paths [lmap path $eco_clock_paths { lsearch -all -inline -not -exact $path $candidate }]
    incr bypassed
    # The moved loads have no extracted wire on their new net yet, so the arrivals below are read on the
    # predicted figures, and the routes decide the rest.
    set arrivals $predicted
    utl::info FLW 1364 [format "Took out %s (%.1f ps): sinks predicted from %.1f to %.1f ps." $name $gain $low $high]
  }
  utl::info FLW 1365 [format "core_clk after %d gates to SLVT and %d delay buffers taken out: sinks predicted\
    from %.1f to %.1f ps." $eco_clock_gate_count $bypassed [tcl::mathfunc::min {*}$arrivals] \
    [tcl::mathfunc::max {*}$arrivals]]
}
