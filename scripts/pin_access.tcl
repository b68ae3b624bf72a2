# A pin reaches M6 through a stack of the kit's default vias. Each landing on M2 to M5 runs from the via below
# to the via above, which stands on a track of the next layer up, and the nearest tracks there can be taken by
# a reserved track, a supply stack or another clock net. A landing may therefore reach the third track of the
# layer above, plus the two vias' extensions along it. The horizontal landings (M2, M4) add up to the reach in
# x, the vertical ones (M3, M5) to the reach in y. Wiring below M6 inside the pin's box grown by those reaches
# is pin access.
proc via_extension {tech via_name layer_name} {
  set via [$tech findVia $via_name]
  foreach box [$via getBoxes] {
    if {[[$box getTechLayer] getName] eq $layer_name} {
      set vertical [expr {[[$box getTechLayer] getDirection] eq "VERTICAL"}]
      return [expr {$vertical ? [$box yMax] : [$box xMax]}]
    }
  }
  utl::error FLW 993 "Via $via_name has no $layer_name shape."
}

# Returns the reach in x and in y, in database units.
proc pin_access_reach {tech} {
  set access_x 0
  set access_y 0
  foreach {layer_name below above upper_layer} {M2 VIA12 VIA23 M3 M3 VIA23 VIA34 M4 M4 VIA34 VIA45 M5 M5 VIA45 VIA56 M6} {
    set reach [expr {3 * [[$tech findLayer $upper_layer] getPitch] + [via_extension $tech $below $layer_name] \
      + [via_extension $tech $above $layer_name]}]
    if {[[$tech findLayer $layer_name] getDirection] eq "VERTICAL"} {
      incr access_y $reach
    } else {
      incr access_x $reach
    }
  }
  return [list $access_x $access_y]
}
