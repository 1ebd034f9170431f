# Boundary paths of a flat top
#
# One copy of what the clock balance stage (flow/clock_boundary.tcl) and the
# flat timing check (checks/flat_timing.tcl) both need: the partitions and
# their ports, the classes of boundary path, the clock arrival at every
# register, and the ends of a path. Sourced into a timing session that has
# linked the top with every partition's netlist.

# Partition ports by class of boundary path. The skew between the levels
# is judged on the first four.
set class_ports {
  link  {link_*}
  chain {load_* unload_*}
  band  {psum* bcast_* net_*}
  reset {rst_n ring_rst_n}
  ring  {ring_in_* ring_out_*}
  scan  {scan_in* scan_out* scan_ring_*}
}
set skew_classes {link chain band reset}

# The partition instances of the top, and their ports other than the
# clocks and the scan enable
proc partition_ports {} {
  set partitions {}
  set boundary {}
  foreach cell [get_cells *] {
    if {![get_property $cell is_hierarchical]} {
      continue
    }
    lappend partitions [get_full_name $cell]
    foreach pin [get_pins [get_full_name $cell]/*] {
      if {[get_property $pin lib_pin_name] ni {clk ring_clk scan_en}} {
        lappend boundary $pin
      }
    }
  }
  return [list $partitions $boundary]
}

# Sort ports into the classes of CLASSES (a list of class names); returns
# the pins by class and the ports of no class.
proc sort_ports {boundary classes} {
  global class_ports
  set class_pins [dict create]
  set unsorted {}
  foreach pin $boundary {
    set port [get_property $pin lib_pin_name]
    set sorted 0
    foreach {class patterns} $class_ports {
      foreach pattern $patterns {
        if {!$sorted && [string match $pattern $port]} {
          if {$class in $classes} {
            dict lappend class_pins $class $pin
          }
          set sorted 1
        }
      }
    }
    if {!$sorted} {
      lappend unsorted [get_full_name $pin]
    }
  }
  return [list $class_pins $unsorted]
}

# Clock arrival at every register's clock pin by instance name, of the
# kind ARRIVAL (arrival_max_rise or arrival_min_rise); clock gates are no
# registers here. Also the arrivals by clock and level, a level being a
# partition instance or "top".
proc register_arrivals {arrival partitions} {
  set register_arrival [dict create]
  set latencies [dict create]
  foreach clock [get_clocks *] {
    foreach pin [all_registers -clock_pins -rise_clock $clock] {
      set name [get_full_name $pin]
      set instance [lindex [split $name /] 0]
      set level [expr {$instance in $partitions ? $instance : "top"}]
      set time [get_property $pin $arrival]
      if {$time ne ""} {
        dict set register_arrival [string range $name 0 [expr {[string last / $name] - 1}]] $time
        dict lappend latencies [list [get_name $clock] $level] $time
      }
    }
  }
  return [list $register_arrival $latencies]
}

proc instance_of {pin} {
  set name [get_full_name $pin]
  string range $name 0 [expr {[string last / $name] - 1}]
}

# The launching register's clock pin is the last pin of the clock network.
proc launch_pin {path_end} {
  set pins [lreverse [[$path_end path] pins]]
  set first 0
  while {$first < [llength $pins] - 1 && [sta::is_clock [lindex $pins [expr {$first + 1}]]]} {
    incr first
  }
  lindex $pins $first
}

# The worst path to every endpoint through PINS, as the skew between the
# levels is judged
proc boundary_ends {pins path_delay} {
  find_timing_paths -through $pins -path_delay $path_delay \
    -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint
}
