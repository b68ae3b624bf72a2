lassign $argv good_sdc bad_sdc

# The scan_en bound of the flow constraints names a port that does not exist.
set handle [open $good_sdc]
set text [read $handle]
close $handle
set bound {set_max_delay 7000 -from [get_ports scan_en]}
if {[string first $bound $text] < 0} {
  puts "unmatched_constraint: '$bound' is not found in $good_sdc"
  exit 1
}
set handle [open $bad_sdc w]
puts -nonewline $handle [string map [list $bound {set_max_delay 7000 -from [get_ports scan_enable]}] $text]
close $handle
puts "unmatched_constraint: scan_en bound written on port scan_enable in $bad_sdc"
