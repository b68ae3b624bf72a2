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

# PORT PATHS BY OUTPUT LOAD
# Port figures at the SDC's output load, then at each of the loads on every output. The suffix is formatted with
# the load (@%s gives @1.44), and one without a conversion, such as _heavy, stays as it is. The SPEF, where the
# session has one, is read again after each new load, because OpenSTA drops a port net's parasitics when its
# load changes after timing.
proc load_figures {loads suffix spef_file} {
  set figures [port_figures ""]
  foreach load $loads {
    set_load -pin_load $load [all_outputs]
    if {$spef_file ne ""} {
      read_spef $spef_file
    }
    set figures [dict merge $figures [port_figures [format $suffix $load]]]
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

# FINAL DATABASE
proc read_final_block {corner} {
  foreach library $::env([string toupper $corner]_LIB_FILES) {
    read_liberty $library
  }
  read_db $::env(RESULTS_DIR)/6_final.odb
  read_sdc $::env(RESULTS_DIR)/6_final.sdc
  read_spef $::env(RESULTS_DIR)/6_final.spef
}

# PLAIN OPENSTA SESSION
# A script for sta alone that reads a netlist and its SDC and writes its port figures by load. The procedures
# go in as text after the SDC, so that the SDC is read with nothing sourced or defined.
proc write_sta_session {session libraries netlist top spef_file sdc_file loads suffix figures_file} {
  set channel [open $session w]
  foreach library $libraries {
    puts $channel [list read_liberty $library]
  }
  puts $channel [list read_verilog $netlist]
  puts $channel [list link_design $top]
  if {$spef_file ne ""} {
    puts $channel [list read_spef $spef_file]
  }
  puts $channel [list read_sdc $sdc_file]
  foreach name {port_figures load_figures write_figures} {
    puts $channel [list proc $name [info args $name] [info body $name]]
  }
  puts $channel "write_figures \[[list load_figures $loads $suffix $spef_file]\] [list $figures_file]"
  close $channel
}
