# RESET SYNCHRONIZER PLACEMENT
# The first stage of each reset synchronizer is fed from its *_rst_n port, and the global placer pulls it
# toward that port on the west edge while the later stages stay in the domain that the synchronizer
# serves. In run r6 the fabric domain's first stage stood 130 um from its second stage, on a wire that the
# tree builder buffered, at 138 ps of clock slew on both. Here each first stage, with any buffer or inverter
# between it and the second stage, is moved beside the second stage before the chains are stitched, and
# detailed placement legalizes it with the rest. The port's input wire then carries the distance.
set block [ord::get_db_block]
set row_height [[lindex [$block getRows] 0] getSite]
set row_height [$row_height getHeight]

proc sync_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend sinks $iterm
    }
  }
  return $sinks
}

proc sync_output {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return ""
}

# Follow a net through single-input cells, at most three deep, to the register inputs that it reaches.
proc sync_registers {net depth path_name} {
  upvar $path_name path
  set registers {}
  foreach iterm [sync_sinks $net] {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isSequential]} {
      lappend registers [list $inst [[$iterm getMTerm] getName]]
      continue
    }
    set inputs 0
    foreach other [$inst getITerms] {
      if {[$other isInputSignal]} {
        incr inputs
      }
    }
    set out [sync_output $inst]
    if {$inputs == 1 && $out ne "" && $depth < 3} {
      lappend path $inst
      lappend registers {*}[sync_registers $out [expr {$depth + 1}] path]
    }
  }
  return $registers
}

set moved 0
foreach bterm [$block getBTerms] {
  if {![string match *_rst_n [$bterm getName]] || [$bterm getNet] eq "NULL"} {
    continue
  }
  set ignored {}
  foreach first [sync_registers [$bterm getNet] 0 ignored] {
    lassign $first stage1 pin
    if {$pin ne "D"} {
      continue
    }
    set between {}
    set next [sync_registers [sync_output $stage1] 0 between]
    set data_sinks {}
    foreach candidate $next {
      if {[lindex $candidate 1] eq "D"} {
        lappend data_sinks [lindex $candidate 0]
      }
    }
    if {[llength $data_sinks] != 1} {
      utl::warn FLW 951 "[$stage1 getName] feeds [llength $data_sinks] register data inputs, not one second stage: left in place."
      continue
    }
    set stage2 [lindex $data_sinks 0]
    lassign [$stage2 getLocation] x y
    set step 1
    foreach inst [concat [list $stage1] $between] {
      $inst setLocation $x [expr {$y + $step * $row_height}]
      incr step
    }
    utl::info FLW 950 "Moved [$stage1 getName] and [llength $between] cells between it and [$stage2 getName] beside it."
    incr moved
  }
}
utl::info FLW 952 "Moved $moved reset synchronizer first stages beside their second stages."
