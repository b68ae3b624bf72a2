lassign $argv views bad_views

# UNFITTED TIMING MODEL
# The views as written, with the slow corner's max and min models replaced by the raw model that
# write_timing_model gives, before the fit to the block's port timing.
set raw $views/fit/mse_slow_raw.lib
if {![file readable $raw]} {
  puts "lib_unfitted: no $raw"
  exit 1
}
file delete -force $bad_views
file mkdir $bad_views
foreach path [glob -directory $views -type f *] {
  file link -symbolic $bad_views/[file tail $path] $path
}
foreach target {mse_slow.lib mse_slow_min.lib} {
  file delete $bad_views/$target
  file copy $raw $bad_views/$target
}
set channel [open $bad_views/mse_slow_min.lib]
set text [read $channel]
close $channel
if {![regsub {^library \(mse_slow\)} $text {library (mse_slow_min)} text]} {
  puts "lib_unfitted: $raw does not open with library (mse_slow)"
  exit 1
}
set channel [open $bad_views/mse_slow_min.lib w]
puts -nonewline $channel $text
close $channel
puts "lib_unfitted: $bad_views/mse_slow.lib and mse_slow_min.lib are copies of $raw"
