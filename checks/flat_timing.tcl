# Flat timing across the hierarchy

set top $::env(FLAT_TOP)
set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set report_file $::env(FLAT_REPORT)
set clock_kind $::env(FLAT_CLOCKS)
set skew_limit $::env(FLAT_SKEW_LIMIT)
set check [expr {$corner eq "FF" ? "hold" : "setup"}]
set path_delay [expr {$check eq "hold" ? "min" : "max"}]
set label "$mode $corner $check"
source flow/platform.tcl
source flow/boundary_paths.tcl

set failures 0
set report [open $report_file w]
proc note {text} {
  global report
  puts $text
  puts $report $text
  flush $report
}
proc result {ok text} {
  global failures
  note "[expr {$ok ? "PASS" : "FAIL"}] $text"
  if {!$ok} {
    incr failures
  }
}
proc finish {} {
  global failures label report
  note "Flat timing $label: [expr {$failures == 0 ? "PASS" : "FAIL, $failures failed"}]"
  close $report
  exit [expr {$failures == 0 ? 0 : 1}]
}
proc ps {seconds} {
  format %.1f [expr {$seconds * 1e12}]
}
proc need_file {path} {
  if {![file isfile $path]} {
    result 0 "missing input $path"
    finish
  }
}

# read the kit at this corner and every level's netlist
foreach lib [concat [corner_libs $corner] $sram_libs] {
  need_file $lib
  read_liberty $lib
}
foreach netlist $::env(FLAT_NETLISTS) {
  need_file $netlist
  note "Reading $netlist"
  read_verilog $netlist
}
link_design $top

# Parasitics: each entry is INSTANCE=FILE, with "." for the top.
set spef_entries [string trim $::env(FLAT_SPEFS)]
foreach entry $spef_entries {
  lassign [split $entry =] instance spef
  need_file $spef
  note "Reading parasitics $spef for [expr {$instance eq "." ? "the top" : $instance}]"
  if {$instance eq "."} {
    read_spef $spef
  } else {
    read_spef -path $instance $spef
  }
}
note "Parasitics: [expr {[llength $spef_entries] > 0 ? $::env(FLAT_PARASITICS) : "none, wires not counted"}]"
if {[llength $spef_entries] > 0} {
  with_output_to_variable annotation {report_parasitic_annotation}
  foreach line [split [string trim $annotation] "\n"] {
    note "Parasitics: [string trim $line]"
  }
}

# The SDC sets propagated clocks and counts its port budgets from the mean
# register once the tree is built.
if {$clock_kind eq "propagated"} {
  set ::clock_tree_built 1
}
foreach sdc $::env(FLAT_SDC) {
  need_file $sdc
  note "Reading $sdc"
  read_sdc $sdc
}
if {$clock_kind eq "propagated"} {
  set_propagated_clock [all_clocks]
}
note "Clocks: $clock_kind"

# The cluster's SDC meets the SRAMs only inside the partitions' views, so the
# partitions' derates on their typical-only SRAM views are added here.
set sram_cells [get_lib_cells -quiet {*/fakeram_256x64 */fakeram7_256x32}]
if {[llength $sram_cells] > 0} {
  set_timing_derate -early -cell_delay 0.90 $sram_cells
  set_timing_derate -late -cell_delay 1.10 $sram_cells
  set_timing_derate -early -cell_check 1.10 $sram_cells
  set_timing_derate -late -cell_check 1.10 $sram_cells
}

# time the whole flat design
set worst [sta::worst_slack_cmd $path_delay]
set total [sta::total_negative_slack_cmd $path_delay]
# Sort by slack, because the paths come group by group.
set worst_end [lindex [find_timing_paths -path_delay $path_delay -group_path_count 1 -sort_by_slack] 0]

# list the partitions and their ports, clocks and the scan enable aside
lassign [partition_ports] partitions boundary
if {[llength $partitions] == 0} {
  result 0 "$top has no partition instances"
  finish
}
note "Partitions: $partitions, [llength $boundary] boundary pins"

# Name a path by its ends and the first partition port that it crosses.
# The clock network ahead of the launching register is left out.
proc crossing {path_end} {
  global partitions
  set pins [lreverse [[$path_end path] pins]]
  set first 0
  while {$first < [llength $pins] - 1 && [sta::is_clock [lindex $pins [expr {$first + 1}]]]} {
    incr first
  }
  set previous none
  set previous_net ""
  set port ""
  foreach pin [lrange $pins $first end] {
    set instance [lindex [split [get_full_name $pin] /] 0]
    set side [expr {$instance in $partitions ? $instance : ""}]
    set net [get_nets -quiet -of_objects $pin]
    set net_name [expr {$net in {"" NULL} ? "" : [get_full_name $net]}]
    if {$port eq "" && $previous ne "none" && $side ne $previous} {
      # The net of the pin inside the partition is named after its port.
      set port [expr {$side ne "" ? $net_name : $previous_net}]
    }
    set previous $side
    set previous_net $net_name
  }
  set via [expr {$port eq "" ? "" : " via $port"}]
  return "[get_full_name [lindex $pins $first]]$via to [get_full_name [$path_end pin]]"
}

set worst_path [expr {$worst_end eq "" ? "no path" : [crossing $worst_end]}]
result [expr {$worst >= 0}] "$label, whole design: worst slack [ps $worst] ps ($worst_path), total negative [ps $total] ps"

# Scan enable: in shift mode scan_en is timed like every other port, to the
# scan flops and clock gates of every level. Each level's endpoints are
# listed with their worst slack and with the delay from that level's own
# scan_en pin, the longest at SS and the shortest at FF.
if {$mode eq "shift"} {
  set scan_ends [find_timing_paths -from [get_ports scan_en] -path_delay $path_delay \
    -group_path_count 10000000 -endpoint_path_count 1 -unique_paths_to_endpoint]
  if {[llength $scan_ends] == 0} {
    result 0 "$label, scan_en: no timed endpoint"
  } else {
    set levels [dict create]
    foreach path_end $scan_ends {
      set end_name [get_full_name [$path_end pin]]
      set owner [lindex [split $end_name /] 0]
      if {$owner ni $partitions} {
        set owner top
      }
      # A partition's delay counts from the first cell input inside it, since
      # a timing path has no point on a hierarchical pin.
      set points [get_property $path_end points]
      set from_arrival ""
      foreach point $points {
        set point_name [get_full_name [get_property $point pin]]
        if {$owner eq "top" || [string match "$owner/*" $point_name]} {
          set from_arrival [get_property $point arrival]
          break
        }
      }
      if {$from_arrival eq ""} {
        result 0 "$label, scan_en: the path to $end_name has no point in $owner"
        continue
      }
      set delay [expr {[get_property [lindex $points end] arrival] - $from_arrival}]
      set whole [expr {[get_property [lindex $points end] arrival] - [get_property [lindex $points 0] arrival]}]
      set slack [expr {[$path_end slack] * 1e12}]
      if {![dict exists $levels $owner]} {
        dict set levels $owner [list 0 $slack "" $delay "" $whole ""]
      }
      lassign [dict get $levels $owner] count worst_slack worst_end far_delay far_end whole_delay whole_end
      # An endpoint that both clocks' budgets reach counts once.
      if {![info exists seen($end_name)]} {
        set seen($end_name) 1
        incr count
      }
      if {$slack <= $worst_slack} {
        set worst_slack $slack
        set worst_end $end_name
      }
      # SS gives the longest delays, FF the shortest.
      set longer [expr {$check eq "setup"}]
      if {$far_end eq "" || ($longer ? $delay > $far_delay : $delay < $far_delay)} {
        set far_delay $delay
        set far_end $end_name
      }
      if {$whole_end eq "" || ($longer ? $whole > $whole_delay : $whole < $whole_delay)} {
        set whole_delay $whole
        set whole_end $end_name
      }
      dict set levels $owner [list $count $worst_slack $worst_end $far_delay $far_end $whole_delay $whole_end]
    }
    set which [expr {$check eq "setup" ? "longest" : "shortest"}]
    note "$label, scan_en: the delay of a partition counts from the first cell input inside it"
    dict for {owner entry} $levels {
      lassign $entry count worst_slack worst_end far_delay far_end whole_delay whole_end
      result [expr {$worst_slack >= 0}] [format "%s, scan_en to %s: %d endpoints, worst slack %.1f ps (%s), %s delay from its scan_en %.1f ps (%s), from the cluster's pin %.1f ps" \
        $label $owner $count $worst_slack $worst_end $which $far_delay $far_end $whole_delay]
    }
    foreach owner [concat top $partitions] {
      if {![dict exists $levels $owner]} {
        result 0 "$label, scan_en: no timed endpoint in $owner"
      }
    }
  }
}

# Sort the partition ports into the classes of boundary path.
lassign [sort_ports $boundary [dict keys $class_ports]] class_pins unsorted
result [expr {[llength $unsorted] == 0}] "$label: [expr {[llength $unsorted] == 0 ? "every partition port is in a class" : "ports in no class: [lrange $unsorted 0 4]"}]"

# clock arrival at every register, by instance, in the SDC's unit (ps)
set arrival [expr {$check eq "hold" ? "arrival_min_rise" : "arrival_max_rise"}]
set register_arrival [dict create]
set latencies [dict create]
if {$clock_kind eq "propagated"} {
  lassign [register_arrivals $arrival $partitions] register_arrival latencies
}

# worst path to every endpoint through each class of port
set classes [dict create]
foreach {class patterns} $class_ports {
  if {![dict exists $class_pins $class]} {
    continue
  }
  set ends [boundary_ends [dict get $class_pins $class] $path_delay]
  if {[llength $ends] == 0} {
    result 0 "$label, $class: no constrained path through [llength [dict get $class_pins $class]] ports"
    continue
  }
  # Skew is the capturing register's clock arrival less the launching
  # register's, both of the same kind (late at SS, early at FF), so the
  # OCV derates between launch and capture are not counted as skew. Paths
  # from or to a port have no register at one end and are left out. Path
  # ends live only until the next search, so only their figures are kept.
  set worst_end ""
  set skew_path ""
  set skew 0.0
  set register_paths 0
  foreach path_end $ends {
    if {$worst_end eq "" || [$path_end slack] < [$worst_end slack]} {
      set worst_end $path_end
    }
    set launch [instance_of [launch_pin $path_end]]
    set capture [instance_of [$path_end pin]]
    if {![dict exists $register_arrival $launch] || ![dict exists $register_arrival $capture]} {
      continue
    }
    incr register_paths
    set path_skew [expr {[dict get $register_arrival $capture] - [dict get $register_arrival $launch]}]
    if {$skew_path eq "" || abs($path_skew) > abs($skew)} {
      set skew_path [crossing $path_end]
      set skew $path_skew
    }
  }
  dict set classes $class [list $skew $skew_path $register_paths]
  result [expr {[$worst_end slack] >= 0}] \
    "$label, $class: [llength $ends] endpoints, worst slack [ps [$worst_end slack]] ps ([crossing $worst_end])"
}

# Clock latency by level and skew on boundary paths go to a report of their
# own, which the targets check reads. The skew limit is the S of the port
# budgets, which holds for core-clock paths in functional mode. The ring and
# shift budgets leave 3,750 and 1,750 ps over any skew, so their skew is
# reported as a figure, and flat timing above checks their paths.
set clock_report [open $::env(FLAT_CLOCK_REPORT) w]
proc clock_result {ok text} {
  global clock_report
  puts $clock_report "[expr {$ok ? "PASS" : "FAIL"}] $text"
}
if {$clock_kind ne "propagated"} {
  clock_result 0 "$label: ideal clocks before the clock tree, so latency and skew are not measured"
} else {
  dict for {key values} $latencies {
    lassign $key clock level
    set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    puts $clock_report [format "FIGURE %s %s latency of %d registers in %s: min %.1f, mean %.1f, max %.1f ps" \
      $label $clock [llength $values] $level [tcl::mathfunc::min {*}$values] $mean [tcl::mathfunc::max {*}$values]]
  }
  dict for {class entry} $classes {
    lassign $entry skew skew_path register_paths
    set text [format "%s, %s: largest clock skew %.1f ps over %d register-to-register paths" $label $class $skew $register_paths]
    if {$register_paths == 0} {
      clock_result 0 "$label, $class: no register-to-register path, so skew is not measured"
    } elseif {$mode eq "func" && $class in $skew_classes} {
      clock_result [expr {abs($skew) <= $skew_limit}] "$text, limit $skew_limit ps ($skew_path)"
    } else {
      puts $clock_report "FIGURE $text ($skew_path)"
    }
  }
}
close $clock_report
note "Clock latency and skew written to $::env(FLAT_CLOCK_REPORT)"
finish
