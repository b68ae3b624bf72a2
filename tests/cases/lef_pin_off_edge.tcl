lassign $argv good_lef bad_lef

# PIN OFF ITS EDGE
# s_csi_tvalid's M5 pin is moved 1 um north, off the south edge that the pin script puts it on.
set channel [open $good_lef]
set lef [read $channel]
close $channel
set pattern {(\n  PIN s_csi_tvalid\n(?:[^\n]*\n)*?\s*LAYER M5 ;\n\s*RECT\s+)(\S+)\s+(\S+)\s+(\S+)\s+(\S+)(\s*;)}
if {![regexp $pattern $lef -> head x_min y_min x_max y_max tail]} {
  puts "lef_pin_off_edge: no M5 rectangle of s_csi_tvalid in $good_lef"
  exit 1
}
set moved [format "%s%.3f %.3f %.3f %.3f%s" $head $x_min [expr {$y_min + 1.0}] $x_max [expr {$y_max + 1.0}] $tail]
regsub $pattern $lef [string map {\\ \\\\ & \\&} $moved] lef
set channel [open $bad_lef w]
puts -nonewline $channel $lef
close $channel
puts [format "lef_pin_off_edge: s_csi_tvalid at y %.3f to %.3f um in %s, 1 um north of the south edge" \
  [expr {$y_min + 1.0}] [expr {$y_max + 1.0}] $bad_lef]
