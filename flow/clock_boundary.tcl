# Boundary clock arrivals of the flat top

source [file join [file dirname [file normalize [info script]]] platform.tcl]

# Read the kit at one corner, every level's netlist and its parasitics.
set corner $::env(BOUNDARY_CORNER)
foreach lib [concat [corner_libs $corner] $sram_libs] {
  read_liberty $lib
}
foreach netlist $::env(BOUNDARY_NETLISTS) {
  read_verilog $netlist
}
link_design cluster
foreach entry $::env(BOUNDARY_SPEFS) {
  lassign [split $entry =] instance spef
  if {$instance eq "."} {
    read_spef $spef
  } else {
    read_spef -path $instance $spef
  }
}
set ::clock_tree_built 1
read_sdc constraints/cluster.func.sdc
set_propagated_clock [all_clocks]
set sram_cells [get_lib_cells -quiet {*/fakeram_256x64 */fakeram7_256x32}]
set_timing_derate -early -cell_delay 0.90 $sram_cells
set_timing_derate -late -cell_delay 1.10 $sram_cells

# Late arrivals at SS, early ones at FF, as the skew is judged
set path_delay [expr {$corner eq "SS" ? "max" : "min"}]
set arrival [expr {$corner eq "SS" ? "arrival_max_rise" : "arrival_min_rise"}]

set partitions {}
set boundary {}
foreach cell [get_cells *] {
  if {[get_property $cell is_hierarchical]} {
    lappend partitions [get_full_name $cell]
    foreach pin [get_pins [get_full_name $cell]/*] {
      if {[get_property $pin lib_pin_name] ni {clk ring_clk scan_en}} {
        lappend boundary $pin
      }
    }
  }
}

proc instance_of {name} {
  string range $name 0 [expr {[string last / $name] - 1}]
}

proc launch_pin {path_end} {
  set pins [lreverse [[$path_end path] pins]]
  set first 0
  while {$first < [llength $pins] - 1 && [sta::is_clock [lindex $pins [expr {$first + 1}]]]} {
    incr first
  }
  lindex $pins $first
}

# clock pins of the registers, gates left out
set register_clocks [dict create]
foreach pin [all_registers -clock_pins] {
  dict set register_clocks [get_full_name $pin] 1
}

# For every worst path to an endpoint across a partition port, the top's
# register is late by its arrival less the partition register's.
set lateness [dict create]
set partition_lateness [dict create]
# Take the worst path to each endpoint through each class of port, as
# the skew between levels is judged.
set class_ports {
  link  {link_*}
  chain {load_* unload_*}
  band  {psum* bcast_* net_*}
  reset {rst_n ring_rst_n}
}
set ends {}
foreach {class patterns} $class_ports {
  set pins {}
  foreach pin $boundary {
    foreach pattern $patterns {
      if {[string match $pattern [get_property $pin lib_pin_name]]} {
        lappend pins $pin
        break
      }
    }
  }
  if {[llength $pins] > 0} {
    lappend ends {*}[find_timing_paths -through $pins -path_delay $path_delay \
      -group_path_count 1000000 -endpoint_path_count 1 -unique_paths_to_endpoint]
  }
}
foreach path_end $ends {
  set launch [launch_pin $path_end]
  set capture [$path_end pin]
  if {[get_property $launch $arrival] eq "" || ![string match */CLK [get_full_name $launch]]} {
    continue
  }
  set capture_clock [get_pins -quiet [instance_of [get_full_name $capture]]/CLK]
  if {$capture_clock eq "" || ![dict exists $register_clocks [get_full_name $capture_clock]]
      || ![dict exists $register_clocks [get_full_name $launch]]} {
    continue
  }
  set launch_level [lindex [split [get_full_name $launch] /] 0]
  set capture_level [lindex [split [get_full_name $capture] /] 0]
  set launch_top [expr {$launch_level ni $partitions}]
  set capture_top [expr {$capture_level ni $partitions}]
  if {$launch_top == $capture_top} {
    continue
  }
  set launch_time [get_property $launch $arrival]
  set capture_time [get_property $capture_clock $arrival]
  if {$launch_top} {
    set top_pin $launch
    set partition $capture_level
    set late [expr {$launch_time - $capture_time}]
  } else {
    set top_pin $capture_clock
    set partition $launch_level
    set late [expr {$capture_time - $launch_time}]
  }
  set leaf [get_full_name [get_nets -of_objects $top_pin]]
  dict lappend lateness $leaf $late
  dict lappend partition_lateness $partition $late
}

# one line a leaf net of the top's tree and one a partition
proc summary {values} {
  set values [lsort -real $values]
  set total 0.0
  foreach value $values {
    set total [expr {$total + $value}]
  }
  format "%d %.1f %.1f %.1f" [llength $values] [lindex $values 0] [lindex $values end] [expr {$total / [llength $values]}]
}
set report [open $::env(BOUNDARY_REPORT) w]
dict for {leaf values} $lateness {
  puts $report "leaf $leaf [summary $values]"
}
dict for {partition values} $partition_lateness {
  puts $report "partition $partition [summary $values]"
}
close $report
puts "Boundary arrivals of [dict size $lateness] leaf nets and [dict size $partition_lateness] partitions at $corner written to $::env(BOUNDARY_REPORT)"
