# FIT LOADS
# The model fit times the port paths at the SDC's output load and again at each load of the model's output
# tables up to 92 fF.
set fit_loads {1.44 2.88 5.76 11.52 23.04 46.08 92.16}

# PORT PATHS
# Worst setup and hold slack of each combinational arc from an input to an output, then, with those arcs set
# false for the while, of each port alone. The suffix goes on each figure's kind (arc, port) to tell a second
# operating point apart. Written so that it also runs in a plain OpenSTA session.
proc port_figures {suffix} {
  set figures {}
  foreach side {max min} {
    set ends [find_timing_paths -from [all_inputs -no_clocks] -to [all_outputs] -path_delay $side \
      -group_path_count 10000 -endpoint_path_count 10000 -unique_paths_to_endpoint]
    if {[llength $ends] >= 10000} {
      error "more than 10000 combinational paths from inputs to outputs"
    }
    foreach end $ends {
      set key [list arc$suffix [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]] $side]
      set slack [get_property $end slack]
      if {![dict exists $figures $key] || $slack < [dict get $figures $key]} {
        dict set figures $key $slack
      }
    }
  }
  foreach key [dict keys $figures] {
    set_false_path -from [get_ports [lindex $key 1]] -to [get_ports [lindex $key 2]]
  }
  foreach port [concat [all_inputs -no_clocks] [all_outputs]] {
    foreach side {max min} {
      set slack [get_property $port slack_$side]
      if {![string is double -strict $slack] || abs($slack) > 1e20} {
        set slack none
      }
      dict set figures [list port$suffix [get_full_name $port] - $side] $slack
    }
  }
  foreach key [dict keys $figures] {
    if {[lindex $key 0] eq "arc$suffix"} {
      unset_path_exceptions -from [get_ports [lindex $key 1]] -to [get_ports [lindex $key 2]]
    }
  }
  return $figures
}

proc write_figures {figures file_name} {
  set channel [open $file_name w]
  dict for {key slack} $figures {
    puts $channel [list {*}$key $slack]
  }
  close $channel
}

proc read_figures {file_name} {
  set figures {}
  set channel [open $file_name]
  foreach line [split [read $channel] "\n"] {
    if {[llength $line] == 5} {
      dict set figures [lrange $line 0 3] [lindex $line 4]
    }
  }
  close $channel
  return $figures
}
