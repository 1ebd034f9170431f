# Boundary register groups of the top

source flow/platform.tcl

set corner $::env(GROUPS_CORNER)
set report_file $::env(GROUPS_REPORT)

proc need_file {path} {
  if {![file isfile $path]} {
    error "missing input $path"
  }
}

# Each group: name, register patterns, port patterns. The pin side is every
# path from the group's input ports or to its output ports, and the inner
# side every path between the group's registers and other registers.
set groups {
  {DMA input slice} {u_dma_engine.u_in_slice.*} {dma_in_*}
  {DMA output slice} {u_dma_engine.u_out_slice.*} {dma_out_*}
  {reduction-network input slice} {u_red_in_slice.* red_pending_q* red_passed_q*} {red_in_*}
  {reduction-network output slice} {u_red_out_slice.*} {red_out_*}
  {west link} {u_link_w.*} {link_w_*}
  {ring's first node} {u_ring_node.*} {ring_in_*}
  {reset synchronizers} {u_core_reset_sync.* u_ring_reset_sync.*} {rst_n ring_rst_n}
  {east link} {u_link_e.*} {link_e_*}
}

# read the top's placement from its DEF
set def_file $::env(GROUPS_DEF)
need_file $def_file
set places [dict create]
set pins [dict create]
set section ""
set pin_name ""
set units 1000.0
set channel [open $def_file]
while {[gets $channel line] >= 0} {
  if {[regexp {^UNITS DISTANCE MICRONS (\d+)} $line -> value]} {
    set units [expr {double($value)}]
  } elseif {[regexp {^(COMPONENTS|PINS) } $line -> name]} {
    set section $name
  } elseif {[regexp {^END (COMPONENTS|PINS)} $line]} {
    set section ""
  } elseif {$section eq "COMPONENTS" && [regexp {^\s*- (\S+) (\S+) .*\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)} $line -> name master x y]} {
    dict set places [string map {\\ {}} $name] [list [expr {$x / $units}] [expr {$y / $units}]]
  } elseif {$section eq "PINS" && [regexp {^\s*- (\S+) \+ NET} $line -> name]} {
    set pin_name [string map {\\ {}} $name]
  } elseif {$section eq "PINS" && $pin_name ne "" && [regexp {\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)} $line -> x y]} {
    dict set pins $pin_name [list [expr {$x / $units}] [expr {$y / $units}]]
    set pin_name ""
  }
}
close $channel
if {[dict size $places] == 0 || [dict size $pins] == 0} {
  error "no placed components or pins in $def_file"
}

# read the kit, the netlists and their parasitics
foreach lib [concat [corner_libs $corner] $sram_libs] {
  need_file $lib
  read_liberty $lib
}
foreach netlist $::env(GROUPS_NETLISTS) {
  need_file $netlist
  read_verilog $netlist
}
link_design cluster
foreach entry $::env(GROUPS_SPEFS) {
  lassign [split $entry =] instance spef
  need_file $spef
  if {$instance eq "."} {
    read_spef $spef
  } else {
    read_spef -path $instance $spef
  }
}
set ::clock_tree_built 1
need_file $::env(GROUPS_SDC)
read_sdc $::env(GROUPS_SDC)
set_propagated_clock [all_clocks]

# Give the worst setup slack of the paths found, in ps.
proc worst_of {args} {
  set worst ""
  foreach path_end [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 {*}$args] {
    set slack [expr {[$path_end slack] * 1e12}]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

proc show {value} {
  expr {$value eq "" ? "none" : [format %.1f $value]}
}

# Give the Manhattan distance from a point to the nearest of the pins.
proc pin_distance {point pin_points} {
  lassign $point x y
  set nearest ""
  foreach pin_point $pin_points {
    lassign $pin_point pin_x pin_y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$nearest eq "" || $distance < $nearest} {
      set nearest $distance
    }
  }
  return $nearest
}

set registers [all_registers]
set register_names [dict create]
foreach cell [all_registers -cells] {
  dict set register_names [get_full_name $cell] 1
}
set report [open $report_file w]
puts $report "# group\tregisters\tcentroid_x_um\tcentroid_y_um\tcentroid_to_pins_um\tfarthest_to_pins_um\tpin_side_ps\tinner_side_ps"
foreach {name register_patterns port_patterns} $groups {
  set cells {}
  foreach pattern $register_patterns {
    foreach cell [get_cells -quiet $pattern] {
      if {[dict exists $register_names [get_full_name $cell]]} {
        lappend cells $cell
      }
    }
  }
  set ports [get_ports -quiet $port_patterns]
  if {[llength $cells] == 0 || [llength $ports] == 0} {
    error "group $name: [llength $cells] registers and [llength $ports] ports found"
  }

  # place the registers and the pins
  set points {}
  foreach cell $cells {
    set cell_name [string map {\\ {}} [get_full_name $cell]]
    if {![dict exists $places $cell_name]} {
      error "group $name: $cell_name is not placed in $def_file"
    }
    lappend points [dict get $places $cell_name]
  }
  set pin_points {}
  foreach port $ports {
    set port_name [string map {\\ {}} [get_full_name $port]]
    if {![dict exists $pins $port_name]} {
      error "group $name: pin $port_name is not placed in $def_file"
    }
    lappend pin_points [dict get $pins $port_name]
  }
  set sum_x 0.0
  set sum_y 0.0
  set farthest 0.0
  foreach point $points {
    lassign $point x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
    set farthest [expr {max($farthest, [pin_distance $point $pin_points])}]
  }
  set centroid [list [expr {$sum_x / [llength $points]}] [expr {$sum_y / [llength $points]}]]

  # time the pin side and the inner side
  set inputs [get_ports -quiet $port_patterns -filter "direction == input"]
  set outputs [get_ports -quiet $port_patterns -filter "direction == output"]
  set pin_side {}
  if {[llength $inputs] > 0} {
    lappend pin_side [worst_of -from $inputs]
  }
  if {[llength $outputs] > 0} {
    lappend pin_side [worst_of -to $outputs]
  }
  set inner_side [list [worst_of -from $registers -to $cells] [worst_of -from $cells -to $registers]]
  set pin_worst [lindex [lsort -real [lsearch -all -inline -not $pin_side {}]] 0]
  set inner_worst [lindex [lsort -real [lsearch -all -inline -not $inner_side {}]] 0]

  set line [format "%s\t%d\t%.1f\t%.1f\t%.1f\t%.1f\t%s\t%s" $name [llength $cells] {*}$centroid \
    [pin_distance $centroid $pin_points] $farthest [show $pin_worst] [show $inner_worst]]
  puts $report $line
  puts "group $line"
}
close $report
puts "wrote $report_file"
