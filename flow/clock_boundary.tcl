# Boundary clock arrivals of the flat top

source [file join [file dirname [file normalize [info script]]] platform.tcl]
source [file join [file dirname [file normalize [info script]]] boundary_paths.tcl]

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

lassign [partition_ports] partitions boundary
lassign [sort_ports $boundary $skew_classes] class_pins unsorted
lassign [register_arrivals $arrival $partitions] register_arrival latencies

# Take the worst path to each endpoint through each class of port, as the
# skew between levels is judged, where both ends are registers. For a path
# between the top and a partition, the top's register is late by its
# arrival less the partition register's; this goes to the top's leaf net
# and to the partition. Every path also counts for its pair of levels (a
# partition instance or "top") and class, with the skew as the check takes
# it: the capturing register's arrival less the launching register's.
set lateness [dict create]
set partition_lateness [dict create]
set pairs [dict create]
foreach class $skew_classes {
  if {![dict exists $class_pins $class]} {
    continue
  }
  foreach path_end [boundary_ends [dict get $class_pins $class] $path_delay] {
    set launch [launch_pin $path_end]
    set launch_register [instance_of $launch]
    set capture_register [instance_of [$path_end pin]]
    if {![dict exists $register_arrival $launch_register] || ![dict exists $register_arrival $capture_register]} {
      continue
    }
    set launch_time [dict get $register_arrival $launch_register]
    set capture_time [dict get $register_arrival $capture_register]
    set launch_level [lindex [split $launch_register /] 0]
    set capture_level [lindex [split $capture_register /] 0]
    set launch_level [expr {$launch_level in $partitions ? $launch_level : "top"}]
    set capture_level [expr {$capture_level in $partitions ? $capture_level : "top"}]
    if {$launch_level eq $capture_level} {
      continue
    }
    dict lappend pairs [list $class $launch_level $capture_level] [expr {$capture_time - $launch_time}]
    if {$launch_level eq "top"} {
      set top_pin [get_pins $launch_register/CLK]
      set partition $capture_level
      set late [expr {$launch_time - $capture_time}]
    } elseif {$capture_level eq "top"} {
      set top_pin [get_pins $capture_register/CLK]
      set partition $launch_level
      set late [expr {$capture_time - $launch_time}]
    } else {
      continue
    }
    set leaf [get_full_name [get_nets -of_objects $top_pin]]
    dict lappend lateness $leaf $late
    dict lappend partition_lateness $partition $late
  }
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
dict for {key values} $pairs {
  puts $report "pair [join $key " "] [summary $values]"
}
close $report
puts "Boundary arrivals of [dict size $lateness] leaf nets and [dict size $partition_lateness] partitions at $corner written to $::env(BOUNDARY_REPORT)"
