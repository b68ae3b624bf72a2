lassign $argv good_lef bad_lef

# CLOSED RESERVED TRACK
# The opening in the M7 obstructions nearest the middle of the block, one reserved track, is covered by an
# obstruction over the block's full height.
set channel [open $good_lef]
set lef [read $channel]
close $channel
if {![regexp {\n\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;} $lef -> width height]} {
  puts "lef_closed_track: no SIZE in $good_lef"
  exit 1
}
if {![regexp {\n\s*OBS\s*\n(.*?)\n\s*END\s*\n} $lef -> obstructions]} {
  puts "lef_closed_track: no OBS section in $good_lef"
  exit 1
}
set spans {}
set layer ""
foreach line [split $obstructions "\n"] {
  if {[regexp {^\s*LAYER\s+(\S+)} $line -> layer]} {
    continue
  }
  if {$layer eq "M7" && [regexp {^\s*RECT\s+(\S+)\s+\S+\s+(\S+)\s+\S+\s*;} $line -> x_min x_max]} {
    lappend spans [list $x_min $x_max]
  }
}
set spans [lsort -real -index 0 $spans]
set gap ""
for {set i 1} {$i < [llength $spans]} {incr i} {
  set from [lindex $spans [expr {$i - 1}] 1]
  set to [lindex $spans $i 0]
  if {$to > $from && ($gap eq "" || abs(($from + $to) / 2 - $width / 2) < abs([tcl::mathop::+ {*}$gap] / 2 - $width / 2))} {
    set gap [list $from $to]
  }
}
if {$gap eq ""} {
  puts "lef_closed_track: no opening in the M7 obstructions of $good_lef"
  exit 1
}
lassign $gap from to
set rect [format "     RECT  %.3f 0.000 %.3f %.3f ;" $from $to $height]
if {![regsub {(\n\s*LAYER M7[^\n]*\n)} $lef "\\1$rect\n" lef]} {
  puts "lef_closed_track: no M7 obstruction layer in $good_lef"
  exit 1
}
set channel [open $bad_lef w]
puts -nonewline $channel $lef
close $channel
puts [format "lef_closed_track: M7 opening at x %.3f to %.3f um covered in %s" $from $to $bad_lef]
