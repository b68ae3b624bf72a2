read_db $::env(PROBE_ODB)
source $::env(MSE_PROJECT_DIR)/flow/trunk_hold_common.tcl
set block [ord::get_db_block]
set out $::env(PROBE_OUT)
file mkdir $out

# TRUNK NETS
set trunks [trace_trunks $block]
set channel [open $out/trunk_nets.txt w]
puts $channel [join [dict keys $trunks] \n]
close $channel
utl::info FLW 1040 "[dict size $trunks] trunk nets."

# STATE BEFORE
set lines [write_connections $block $out/connections_before.txt]
utl::info FLW 1041 "Connections before the trunk route: $lines lines."

# ROUTING SCOPE
# Every other net gives up its pins for the route: instance pins are disconnected from their nets. A port
# cannot be left without a net, because the router stops on it, so every other port moves to one special net,
# which the router does not route and whose port pins it sees as obstructions. Guides of the other nets are
# kept aside in case the router drops them.
set placeholder [odb::dbNet_create $block trunk_hold_ports]
$placeholder setSpecial
set moved_ports {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [dict exists $trunks [$net getName]]} {
    continue
  }
  lappend moved_ports $bterm $net
  $bterm disconnectDbNet
  $bterm connect $placeholder
}
set moved_pins {}
set guides {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net isSpecial] || [dict exists $trunks [$net getName]]} {
    continue
  }
  foreach iterm [$net getITerms] {
    lappend moved_pins $iterm $net
    $iterm disconnectDbNet
  }
  set boxes {}
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    lappend boxes [list [$guide getLayer] [$guide getViaLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
      [$guide isCongested] [$guide isJumper] [$guide isConnectedToTerm]]
  }
  if {[llength $boxes]} {
    dict set guides [$net getName] $boxes
  }
}
utl::info FLW 1042 "Moved [expr {[llength $moved_ports] / 2}] ports to [$placeholder getName] and disconnected\
  [expr {[llength $moved_pins] / 2}] instance pins."

# TRUNK ROUTE
# The router writes back the access points of connected pins only, so the other pins lose theirs. The route
# of the other nets must therefore run its own pin access, as the stock detailed_route does.
set start [clock seconds]
detailed_route -droute_end_iter 64 -verbose 1 -output_drc $out/trunk_route_drc.rpt
utl::info FLW 1043 "Trunk route took [expr {[clock seconds] - $start}] s, peak memory [memory_peak]."

# RECONNECTION
foreach {bterm net} $moved_ports {
  $bterm disconnectDbNet
  $bterm connect $net
}
foreach {iterm net} $moved_pins {
  $iterm connect $net
}
odb::dbNet_destroy $placeholder
set restored 0
dict for {name boxes} $guides {
  set net [$block findNet $name]
  if {[llength [$net getGuides]] == [llength $boxes]} {
    continue
  }
  # A new guide goes to the head of the net's list, so they are written last first.
  $net clearGuides
  foreach box [lreverse $boxes] {
    lassign $box layer via_layer x_min y_min x_max y_max congested jumper on_term
    set rect [odb::Rect]
    $rect init $x_min $y_min $x_max $y_max
    set guide [odb::dbGuide_create $net $layer $via_layer $rect $congested]
    $guide setIsJumper $jumper
    $guide setIsConnectedToTerm $on_term
  }
  incr restored
}
utl::info FLW 1044 "Guides written again on $restored nets."

# STATE AFTER
# A trunk net, which now has a wire, may differ in its wire type only. Every other line must match.
write_connections $block $out/connections_after.txt
set before [split [string trim [read [set channel [open $out/connections_before.txt]]]] \n]
close $channel
set after [split [string trim [read [set channel [open $out/connections_after.txt]]]] \n]
close $channel
set differences 0
set expected 0
foreach old $before new $after {
  if {$old eq $new} {
    continue
  }
  if {[lindex $old 0] eq "net" && [dict exists $trunks [lindex $old 1]]
      && [lreplace $old 4 4] eq [lreplace $new 4 4]} {
    incr expected
    continue
  }
  incr differences
  if {$differences <= 10} {
    utl::info FLW 1045 "Changed: '$old' now '$new'."
  }
}
utl::info FLW 1046 "Connections after the trunk route: [llength $after] lines, [llength $before] before,\
  $differences differ, $expected trunk nets changed wire type only."

set unrouted 0
dict for {name net} $trunks {
  if {[$net getWire] eq "NULL"} {
    incr unrouted
  }
}
utl::info FLW 1047 "$unrouted trunk nets without wiring after the trunk route."
write_db $out/trunks_routed.odb
write_trunk_shapes $trunks $out/trunk_shapes_routed.txt

# FIXED WIRING
set fixed 0
set failed 0
dict for {name net} $trunks {
  if {[$net getWire] eq "NULL"} {
    continue
  }
  incr fixed
  set problem [set_wire_type $net FIXED]
  if {$problem ne ""} {
    incr failed
    utl::warn FLW 1048 "$name: $problem"
  }
}
set types {}
set net_types {}
dict for {name net} $trunks {
  if {[$net getWire] ne "NULL"} {
    dict for {type count} [path_types $net] {
      dict incr types $type $count
    }
    dict incr net_types [$net getWireType]
  }
}
write_trunk_shapes $trunks $out/trunk_shapes_fixed.txt
lassign [compare_shapes [read_trunk_shapes $out/trunk_shapes_routed.txt] \
  [read_trunk_shapes $out/trunk_shapes_fixed.txt]] changed removed added
utl::info FLW 1049 "Wire type set on $fixed trunk nets, $failed failed the opcode check. Paths by\
  type: $types. Nets by type: $net_types. Shapes changed on [llength $changed] nets ($removed removed, $added added)."
write_db $out/trunks_fixed.odb
utl::info FLW 1050 "Wrote $out/trunks_fixed.odb, peak memory [memory_peak]."
