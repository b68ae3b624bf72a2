read_db $::env(GOOD_ODB)
set block [ord::get_db_block]

# CHAIN
# Chain 3 is followed from its scan_in through buffers and inverters to its 100th register.
set chain 3
set position 100
proc next_register {net} {
  set pending [list $net]
  while {[llength $pending] > 0} {
    set pending [lassign $pending net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
        return $inst
      }
      if {[regexp {^(BUF|HB|INV)} $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [$output getNet]
          }
        }
      }
    }
  }
  return ""
}
set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
for {set count 1} {$count <= $position} {incr count} {
  set register [next_register $net]
  if {$register eq ""} {
    puts "broken_scan_chain: chain $chain ends before register $position"
    exit 1
  }
  set net [[$register findITerm QN] getNet]
}

# CONSTANT
# The register's scan input is taken off the chain and tied to the output of a tie-low cell already in the design.
set constant ""
foreach inst [$block getInsts] {
  if {[string match TIELO* [[$inst getMaster] getName]]} {
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        set constant [$iterm getNet]
        break
      }
    }
  }
  if {$constant ne ""} {
    break
  }
}
if {$constant eq ""} {
  puts "broken_scan_chain: no tie-low net"
  exit 1
}

set scan_input [$register findITerm SI]
set old_net [[$scan_input getNet] getName]
$scan_input disconnect
$scan_input connect $constant
puts "broken_scan_chain: chain $chain register $position ([$register getName]) SI moved from $old_net to [$constant getName]"

write_db $::env(BAD_ODB)
