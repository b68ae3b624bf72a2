lassign $argv good_lef bad_lef

# NARROW OPENINGS
# Every opening in the M6 and M7 obstructions is narrowed to one wire width (32 nm) about its track, as the
# abstract had it before the openings took the track's keep-out.
set channel [open $good_lef]
set lef [read $channel]
close $channel
if {![regexp {\n\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;} $lef -> width height]} {
  puts "lef_narrow_tracks: no SIZE in $good_lef"
  exit 1
}
set narrowed 0
set layer ""
set lines {}
foreach line [split $lef "\n"] {
  if {[regexp {^\s*LAYER\s+(\S+)} $line -> layer]} {
    lappend lines $line
    continue
  }
  if {$layer in {M6 M7} && [regexp {^(\s*RECT\s+)(\S+)\s+(\S+)\s+(\S+)\s+(\S+)(\s*;.*)$} $line -> head x_min y_min x_max y_max tail]} {
    # Each rectangle grows 32 nm into the opening on either side of it; the die edges stay where they are.
    if {$layer eq "M7"} {
      set x_min [expr {$x_min > 0 ? $x_min - 0.032 : $x_min}]
      set x_max [expr {$x_max < $width ? $x_max + 0.032 : $x_max}]
    } else {
      set y_min [expr {$y_min > 0 ? $y_min - 0.032 : $y_min}]
      set y_max [expr {$y_max < $height ? $y_max + 0.032 : $y_max}]
    }
    lappend lines [format "%s%.3f %.3f %.3f %.3f%s" $head $x_min $y_min $x_max $y_max $tail]
    incr narrowed
    continue
  }
  if {[regexp {^\s*END\s*$} $line]} {
    set layer ""
  }
  lappend lines $line
}
if {$narrowed == 0} {
  puts "lef_narrow_tracks: no M6 or M7 obstruction in $good_lef"
  exit 1
}
set channel [open $bad_lef w]
puts -nonewline $channel [join $lines "\n"]
close $channel
puts "lef_narrow_tracks: $narrowed M6 and M7 obstructions grown 32 nm into each opening in $bad_lef"
