set block [ord::get_db_block]

# LEAF BUFFERS TO THEIR REGISTERS
# The builder places the buffers of a gated clock's subtree at the branch points of its H-tree, which left
# leaf buffers of the history banks' gated clocks up to 68 um from the registers that they drive (r6), and
# their clock pins at up to 68 ps of slew at the typical corner (r4), over the 60 ps allowed. A buffer that
# drives only flip-flops (and the builder's dummy loads) and stands more than 10 um from the middle of their bounding box moves there; its
# input wire then carries the distance at the parent buffer's drive. Detailed placement legalizes it below.
set dbu [$block getDbUnitsPerMicron]
set relocated 0
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set driver ""
  set xs {}
  set ys {}
  set leaf 1
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal]} {
      set driver $inst
      continue
    }
    set master [$inst getMaster]
    if {[regexp {^(INV|BUF)} [$master getName]] && [[$inst findITerm Y] getNet] eq "NULL"} {
      # The builder's dummy loads drive nothing and stay where they are.
      continue
    }
    if {![$master isSequential] || [$master isBlock] || [string match ICG* [$master getName]]} {
      set leaf 0
      break
    }
    set box [$inst getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
    lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  if {!$leaf || $driver eq "" || [llength $xs] == 0 || ![string match BUF* [[$driver getMaster] getName]]} {
    continue
  }
  set center_x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
  set center_y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
  set box [$driver getBBox]
  set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $center_x) + abs(([$box yMin] + [$box yMax]) / 2 - $center_y)}]
  if {$distance > 10 * $dbu} {
    $driver setLocation [expr {$center_x - [$box getDX] / 2}] [expr {$center_y - [$box getDY] / 2}]
    incr relocated
  }
}
utl::info FLW 967 "Moved $relocated leaf clock buffers to the middle of their registers."

# SRAM CLOCK PINS
# Each SRAM gets a leaf buffer of its own: a copy of the leaf buffer whose net has a register nearest the SRAM's
# clock pin, fed from the same parent net and placed beside the pin. On a shared leaf net, bank 5 was the latest
# sink of the tree in route-r1. Only nets of flip-flops behind buffers alone count, since a net that feeds clock
# gates sits a gate's delay earlier in the tree.
set dbu [$block getDbUnitsPerMicron]
set leaves_of {}
set index 0
foreach entry $::sram_clock_pins {
  lassign $entry iterm root_name
  if {![dict exists $leaves_of $root_name]} {
    set leaves {}
    set queue [list [$block findNet $root_name]]
    while {[llength $queue]} {
      set net [lindex $queue 0]
      set queue [lrange $queue 1 end]
      set flops 0
      set gates 0
      foreach load [$net getITerms] {
        if {![$load isInputSignal]} {
          continue
        }
        set master [[$load getInst] getMaster]
        if {[string match BUF* [$master getName]]} {
          # The builder's dummy loads drive nothing.
          set output [[[$load getInst] findITerm Y] getNet]
          if {$output ne "NULL"} {
            lappend queue $output
          }
        } elseif {[string match ICG* [$master getName]]} {
          incr gates
        } else {
          incr flops
        }
      }
      if {$flops > 0 && $gates == 0} {
        lappend leaves $net
      }
    }
    dict set leaves_of $root_name $leaves
  }

  set box [$iterm getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set best ""
  foreach net [dict get $leaves_of $root_name] {
    foreach sink [$net getITerms] {
      lassign [[$sink getInst] getLocation] x y
      set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $net
        set best_distance $distance
      }
    }
  }
  if {$best eq ""} {
    utl::error FLW 961 "No leaf net of $root_name found for [[$iterm getInst] getName]."
  }

  foreach candidate [$best getITerms] {
    if {[$candidate isOutputSignal]} {
      set leaf_buffer [$candidate getInst]
    }
  }
  set name sram_clock_buffer_[incr index]
  set buffer [odb::dbInst_create $block [$leaf_buffer getMaster] $name]
  set clock_net [odb::dbNet_create $block sram_clock_$index]
  $clock_net setSigType CLOCK
  [$buffer findITerm A] connect [[$leaf_buffer findITerm A] getNet]
  [$buffer findITerm Y] connect $clock_net
  $iterm connect $clock_net

  # Beside the pin, outside the SRAM's halo. Detailed placement legalizes it.
  set sram [[$iterm getInst] getBBox]
  set gap [expr {3 * $dbu}]
  if {$pin_x < ([$sram xMin] + [$sram xMax]) / 2} {
    set x [expr {[$sram xMin] - $gap - [[$buffer getMaster] getWidth]}]
  } else {
    set x [expr {[$sram xMax] + $gap}]
  }
  $buffer setLocation $x $pin_y
  $buffer setPlacementStatus PLACED
  utl::info FLW 962 "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] on $name, a copy of\
    [$leaf_buffer getName] fed from [[[$leaf_buffer findITerm A] getNet] getName]."
}

# TRUNK NETS
source $::env(MSE_PROJECT_DIR)/flow/clock_nets.tcl
utl::info FLW 963 "[llength [trunk_nets]] clock nets form the trunk."

# SCAN CHAINS IN CLOCK-TREE ORDER
source $::env(MSE_PROJECT_DIR)/flow/scan_reorder.tcl

# SCAN INPUT BUFFERS
# The stock flow buffers the ports before the chains are stitched, when the scan inputs still drive nothing,
# so after the stitch each scan_in reaches its first register directly.
estimate_parasitics -placement
set dbu [$block getDbUnitsPerMicron]
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$bterm getIoType] ne "INPUT" || [$net getSigType] ne "SIGNAL"} {
    continue
  }
  set bare 0
  foreach iterm [$net getITerms] {
    if {![string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      set bare 1
    }
  }
  if {$bare} {
    set box [$bterm getBBox]
    set location [list [expr {double([$box xMax]) / $dbu + 2.0}] [expr {double([$box yMin] + [$box yMax]) / 2 / $dbu}]]
    insert_buffer -net [$net getName] -buffer_cell BUFx2_ASAP7_75t_R -location $location \
      -buffer_name input_buffer_[string map {[ _ ] {}} [$bterm getName]]
    utl::info FLW 966 "Buffered input port [$bterm getName]."
  }
}

# CONSTRAINTS ON THE BUILT TREE
# Port budgets count from the mean arrival of the built tree, so the constraints are read again.
set ::clock_tree_built 1
source $::env(MSE_FLOW_SDC)
estimate_parasitics -placement

# SETUP AND HOLD REPAIR
repair_timing_helper
detailed_placement
check_placement -verbose
global_connect

estimate_parasitics -placement
source $::env(MSE_PROJECT_DIR)/flow/stage_figures.tcl
