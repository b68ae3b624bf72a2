# SCAN REGISTERS, DOMAINS AND SYNCHRONIZER FIRST STAGES
# Shared by the stitch after global placement (flow/scan_stitch.tcl) and the reorder after the clock tree
# (flow/scan_reorder.tcl). Hook scripts are sourced inside a procedure, so the results are globals.

proc scan_cells {clock} {
  set cells {}
  foreach cell [all_registers -clock $clock -cells] {
    set inst [sta::sta_to_db_inst $cell]
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      lappend cells $inst
    }
  }
  return $cells
}

# A first stage takes its D, through buffers and inverters at most, from a register of the other domain or
# from a reset pin. It may sit inside a chain but never at a chain's end.
proc d_source {inst} {
  set net [[$inst findITerm D] getNet]
  for {set step 0} {$step < 32 && $net ne "NULL"} {incr step} {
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
    if {![regexp {^(BUF|INV|HB)} $master]} {
      return [list inst $driver]
    }
    set net ""
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} {
        set net [$iterm getNet]
      }
    }
  }
  return {}
}

# Sets ::scan_domains (clock to registers), ::scan_domain_of (register to clock) and ::scan_first_stages.
proc scan_classify {block} {
  set ::scan_domains [dict create core_clk [scan_cells core_clk] fabric_clk [scan_cells fabric_clk]]
  set ::scan_domain_of {}
  dict for {clock cells} $::scan_domains {
    foreach inst $cells {
      dict set ::scan_domain_of $inst $clock
    }
  }
  set ::scan_total 0
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      incr ::scan_total
      if {![dict exists $::scan_domain_of $inst]} {
        utl::error FLW 950 "Scan register [$inst getName] is clocked by neither core_clk nor fabric_clk."
      }
    }
  }
  set ::scan_first_stages {}
  foreach inst [dict keys $::scan_domain_of] {
    lassign [d_source $inst] kind source
    if {($kind eq "port" && $source in {core_rst_n fabric_rst_n})
        || ($kind eq "inst" && [dict exists $::scan_domain_of $source]
            && [dict get $::scan_domain_of $source] ne [dict get $::scan_domain_of $inst])} {
      dict set ::scan_first_stages $inst 1
    }
  }
}

# Moves the last register that is not a synchronizer first stage to the chain's end.
proc scan_chain_end {chain index} {
  set last [expr {[llength $chain] - 1}]
  for {set position $last} {$position >= 0 && [dict exists $::scan_first_stages [lindex $chain $position]]} \
      {incr position -1} {}
  if {$position < 0} {
    utl::error FLW 952 "Scan chain $index holds only synchronizer first stages."
  }
  if {$position != $last} {
    set chain [concat [lreplace $chain $position $position] [list [lindex $chain $position]]]
  }
  return $chain
}
