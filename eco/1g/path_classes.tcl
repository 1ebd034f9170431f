# Path classes of a level

source flow/platform.tcl

set top $::env(PATHS_TOP)
set corner $::env(PATHS_CORNER)
set count $::env(PATHS_COUNT)
set report_file $::env(PATHS_REPORT)
set check [expr {$corner eq "FF" ? "hold" : "setup"}]
set path_delay [expr {$check eq "hold" ? "min" : "max"}]

proc need_file {path} {
  if {![file isfile $path]} {
    error "missing input $path"
  }
}

# read the kit at this corner, the netlists and their parasitics
foreach lib [concat [corner_libs $corner] $sram_libs] {
  need_file $lib
  read_liberty $lib
}
foreach netlist $::env(PATHS_NETLISTS) {
  need_file $netlist
  read_verilog $netlist
}
link_design $top
foreach entry $::env(PATHS_SPEFS) {
  lassign [split $entry =] instance spef
  need_file $spef
  if {$instance eq "."} {
    read_spef $spef
  } else {
    read_spef -path $instance $spef
  }
}
set ::clock_tree_built 1
foreach sdc $::env(PATHS_SDC) {
  need_file $sdc
  read_sdc $sdc
}
set_propagated_clock [all_clocks]
set sram_cells [get_lib_cells -quiet {*/fakeram_256x64 */fakeram7_256x32}]
if {[llength $sram_cells] > 0} {
  set_timing_derate -early -cell_delay 0.90 $sram_cells
  set_timing_derate -late -cell_delay 1.10 $sram_cells
  set_timing_derate -early -cell_check 1.10 $sram_cells
  set_timing_derate -late -cell_check 1.10 $sram_cells
}

# Classes in order: the first whose start and end patterns both match names
# the path. A start or end outside the partitions carries no u_tile or
# u_reduction prefix.
set partition_pattern {^(u_tile[0-3]|u_reduction)[./]}
set rules {
  {multiply-add feedback} {*u_fp_unit.*} {*u_fp_unit.*}
  {reduction adder} {*} {*u_tree.*}
  {scalar divide} {*u_divider.*} {*u_divider.*}
  {control store to operand address} {*u_cmem*} {*}
  {control store to operand address} {*} {*u_omem*}
}

proc owner {name} {
  global partition_pattern
  if {[regexp $partition_pattern $name -> instance]} {
    return $instance
  }
  return top
}

proc is_port {name} {
  expr {[string first / $name] < 0}
}

proc path_class {start end} {
  global rules
  set start_owner [owner $start]
  set end_owner [owner $end]
  if {$start_owner ne "top" && $end_owner ne "top" && $start_owner ne $end_owner} {
    return "partition to partition"
  }
  if {[is_port $start] || [is_port $end] || ($start_owner ne $end_owner)} {
    return "boundary links and bands to the ports"
  }
  foreach {class start_pattern end_pattern} $rules {
    if {[string match $start_pattern $start] && [string match $end_pattern $end]} {
      return $class
    }
  }
  regsub {^(u_tile[0-3]/|u_reduction/)} $start {} inner
  return "other ([lindex [split $inner ./] 0])"
}

# Take the worst path to each endpoint, the clock network aside.
set report [open $report_file w]
puts $report "# $top, $check at $corner, worst $count endpoints"
puts $report "# slack_ps\tclass\tstart\tend"
set paths {}
foreach path_end [find_timing_paths -path_delay $path_delay -group_path_count $count -endpoint_path_count 1 -sort_by_slack] {
  set pins [lreverse [[$path_end path] pins]]
  set first 0
  while {$first < [llength $pins] - 1 && [sta::is_clock [lindex $pins [expr {$first + 1}]]]} {
    incr first
  }
  lappend paths [list [expr {[$path_end slack] * 1e12}] [get_full_name [lindex $pins $first]] [get_full_name [$path_end pin]]]
}

# The search gives its count for each clock group, so keep the worst overall.
set classes [dict create]
foreach path [lrange [lsort -real -index 0 $paths] 0 [expr {$count - 1}]] {
  lassign $path slack start end
  set class [path_class $start $end]
  puts $report [format "%.1f\t%s\t%s\t%s" $slack $class $start $end]
  if {![dict exists $classes $class]} {
    dict set classes $class [list 0 $slack $start $end]
  }
  dict set classes $class [lreplace [dict get $classes $class] 0 0 [expr {[lindex [dict get $classes $class] 0] + 1}]]
}
close $report

# every endpoint within the window, by class; the window is in the
# libraries' unit, ps
set window $::env(PATHS_WINDOW)
set wide [dict create]
foreach path_end [find_timing_paths -path_delay $path_delay -group_path_count 1000000 -endpoint_path_count 1 -slack_max $window] {
  set pins [lreverse [[$path_end path] pins]]
  set first 0
  while {$first < [llength $pins] - 1 && [sta::is_clock [lindex $pins [expr {$first + 1}]]]} {
    incr first
  }
  set slack [expr {[$path_end slack] * 1e12}]
  set class [path_class [get_full_name [lindex $pins $first]] [get_full_name [$path_end pin]]]
  if {![dict exists $wide $class]} {
    dict set wide $class [list 0 0 $slack]
  }
  lassign [dict get $wide $class] ends failing worst
  dict set wide $class [list [incr ends] [expr {$failing + ($slack < 0)}] [expr {min($worst, $slack)}]]
}
puts "endpoints of $top within $window ps, $check at $corner, by class:"
dict for {class entry} $wide {
  lassign $entry ends failing worst
  puts [format "within %-40s %5d endpoints, %5d failing, worst %7.1f ps" $class $ends $failing $worst]
}

# summary by class, worst first
puts "path classes of $top, $check at $corner, worst $count endpoints:"
dict for {class entry} $classes {
  lassign $entry paths slack start end
  puts [format "class %-40s %4d paths, worst %7.1f ps, %s to %s" $class $paths $slack $start $end]
}
puts [format "worst %s slack %.1f ps" $check [expr {[sta::worst_slack_cmd $path_delay] * 1e12}]]
