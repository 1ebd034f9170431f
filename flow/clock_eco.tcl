# Clock balance of the routed top

source [file join [file dirname [file normalize [info script]]] common.tcl]
source $flow_dir/clock_edits.tcl
load_stage routed
add_shift_mode
set block [ord::get_db_block]

# Extract the top, write its netlist and parasitics, and time it flat with
# every partition's netlist at SS and FF. Each leaf net of the top's tree
# gets the range of its registers' lateness against the partition registers
# that they meet across a port, and each partition the mean.
proc boundary_lateness {round} {
  global rcx_rules build_dir flow_dir partitions
  set netlist $build_dir/clock_eco_$round.v
  set spef $build_dir/clock_eco_$round.spef
  extract_wires $spef
  write_verilog $netlist
  set netlists [list $netlist]
  set spefs [list .=$spef]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {$master in $partitions} {
      set folder [partition_dir $master]
      lappend spefs [$inst getName]=$folder/final.spef
      if {"$folder/final.v" ni $netlists} {
        lappend netlists $folder/final.v
      }
    }
  }
  set result [dict create]
  foreach corner {SS FF} {
    set report $build_dir/clock_eco_${round}_$corner.txt
    set ::env(BOUNDARY_CORNER) $corner
    set ::env(BOUNDARY_NETLISTS) $netlists
    set ::env(BOUNDARY_SPEFS) $spefs
    set ::env(BOUNDARY_REPORT) $report
    exec {*}$::env(TIMING_SESSION) $flow_dir/clock_boundary.tcl > $build_dir/clock_eco_${round}_$corner.log 2>@1
    foreach line [split [string trim [read [open $report]]] "\n"] {
      if {[lindex $line 0] eq "pair"} {
        lassign $line kind class launch capture count low high mean
        dict set result pair [list $class $launch $capture] $corner [list $count $low $high $mean]
      } else {
        lassign $line kind name count low high mean
        dict set result $kind $name $corner [list $count $low $high $mean]
      }
    }
  }
  return $result
}
proc report_lateness {label lateness} {
  dict for {name corners} [dict get $lateness partition] {
    lassign [dict get $corners SS] count low high mean
    lassign [dict get $corners FF] ff_count ff_low ff_high ff_mean
    puts [format "clock balance %s: %-12s %5d paths, top late by %+.1f ps at SS (%+.1f to %+.1f), %+.1f ps at FF (%+.1f to %+.1f)" \
      $label $name $count $mean $low $high $ff_mean $ff_low $ff_high]
  }
  set worst_ss 0.0
  set worst_ff 0.0
  dict for {name corners} [dict get $lateness leaf] {
    foreach corner {SS FF} variable {worst_ss worst_ff} {
      if {[dict exists $corners $corner]} {
        lassign [dict get $corners $corner] count low high
        set $variable [expr {max([set $variable], abs($low), abs($high))}]
      }
    }
  }
  puts [format "clock balance %s: largest lateness of a boundary register %.1f ps at SS, %.1f ps at FF" \
    $label $worst_ss $worst_ff]
  foreach corner {SS FF} {
    set worst [dict create]
    dict for {key corners} [dict get $lateness pair] {
      if {![dict exists $corners $corner]} {
        continue
      }
      lassign $key class launch capture
      lassign [dict get $corners $corner] count low high
      set skew [expr {abs($low) > abs($high) ? $low : $high}]
      if {![dict exists $worst $class] || abs($skew) > abs([lindex [dict get $worst $class] 0])} {
        dict set worst $class [list $skew "$launch to $capture"]
      }
    }
    set parts {}
    dict for {class entry} $worst {
      lappend parts [format "%s %+.1f (%s)" $class {*}$entry]
    }
    puts "clock balance $label: largest skew at $corner by class: [join $parts ", "]"
  }
}

# The tiles and the reduction partition first. Each partition's clock pin
# can take one edit, whose shift of the pin's arrival at SS and FF is
# measured on the timer where the edit can be tried and undone: sizing the
# pin's leaf buffer or its parent to each of the balance sizes, or a
# balance buffer ahead of the leaf. Skipping a stage is taken at the
# stage's own delay, alone or with a balance buffer. The plan of edits is
# judged on every pair of levels that a boundary path joins, in every
# class, at SS and at FF (plan_cost). The plan with the smallest worst
# figure is applied.

proc pin_arrivals {name} {
  global balance_clock
  set pin [get_pins $name/$balance_clock]
  return [list [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]]
}

proc arrival_shift {name before} {
  lassign [pin_arrivals $name] ss ff
  return [list [expr {$ss - [lindex $before 0]}] [expr {$ff - [lindex $before 1]}]]
}

# Remove a balance buffer that delay_net put ahead of a net's driver.
proc undo_delay {net buffer_name} {
  global changed_nets
  set block [ord::get_db_block]
  set buffer [$block findInst $buffer_name]
  set delayed [[$buffer findITerm Y] getNet]
  set feed [[$buffer findITerm A] getNet]
  set input [[[driver_of $net] getInst] findITerm A]
  $input disconnect
  $input connect $feed
  odb::dbInst_destroy $buffer
  odb::dbNet_destroy $delayed
}

# The edits that can be made on one partition's clock pin, each with its
# shift at SS and FF and the commands that make it
proc partition_options {name} {
  global balance_clock balance_buffer balance_sizes changed_nets
  set block [ord::get_db_block]
  set pin_net [[[$block findInst $name] findITerm $balance_clock] getNet]
  set leaf [[driver_of $pin_net] getInst]
  set before [pin_arrivals $name]
  set saved_nets $changed_nets
  set options [list [list none 0.0 0.0 {}]]

  # sizes of the leaf, and of its parent buffer where that drives the leaf
  # alone, since sizing a parent moves every net below it
  set cells [list leaf $leaf]
  set parent_driver [driver_of [[$leaf findITerm A] getNet]]
  if {$parent_driver ne "" && [is_buffer [$parent_driver getInst]]
      && [llength [[$parent_driver getNet] getITerms]] == 2} {
    lappend cells parent [$parent_driver getInst]
  }
  foreach {role cell} $cells {
    set original [$cell getMaster]
    foreach size [dict get $balance_sizes BUF] {
      set master [[ord::get_db] findMaster $size]
      if {$master eq "NULL" || $size eq [$original getName]} {
        continue
      }
      $cell swapMaster $master
      lassign [arrival_shift $name $before] shift_ss shift_ff
      lappend options [list "$role [$cell getName] to $size" $shift_ss $shift_ff \
        [list size_cell [$cell getName] $size]]
    }
    $cell swapMaster $original
  }

  # a balance buffer ahead of the leaf
  set buffer [delay_net $pin_net $balance_buffer]
  lassign [arrival_shift $name $before] buffer_ss buffer_ff
  undo_delay $pin_net $buffer
  set changed_nets $saved_nets
  lappend options [list "balance buffer ahead of [$leaf getName]" $buffer_ss $buffer_ff \
    [list delay_pin $name]]

  # the stage above the leaf skipped, at that stage's delay
  if {$parent_driver ne "" && [is_buffer [$parent_driver getInst]]} {
    set parent [$parent_driver getInst]
    set leaf_input [pin_of [$leaf findITerm A]]
    set parent_input [pin_of [$parent findITerm A]]
    set skip_ss [expr {[get_property $parent_input arrival_max_rise] - [get_property $leaf_input arrival_max_rise]}]
    set skip_ff [expr {[get_property $parent_input arrival_min_rise] - [get_property $leaf_input arrival_min_rise]}]
    lappend options [list "stage [$parent getName] skipped" $skip_ss $skip_ff [list advance_pin $name]]
    lappend options [list "stage [$parent getName] skipped, balance buffer ahead of [$leaf getName]" \
      [expr {$skip_ss + $buffer_ss}] [expr {$skip_ff + $buffer_ff}] [list advance_pin $name] [list delay_pin $name]]
  }
  return $options
}

proc pin_net {name} {
  global balance_clock
  return [[[[ord::get_db_block] findInst $name] findITerm $balance_clock] getNet]
}
proc delay_pin {name} {
  global balance_buffer
  delay_net [pin_net $name] $balance_buffer
}
proc advance_pin {name} {
  advance_net [pin_net $name]
}

# The worst figure of a plan (a shift at SS and FF for each partition) over
# every pair of levels, and the sum of the figures, which decides between
# plans of the same worst figure. Two partitions count by the largest skew
# that the shifts leave on the paths between them, in each class. The top
# and a partition count by the mean lateness of the top's registers over
# all the partition's boundary paths, plus the leaves' tolerance, since the
# leaf rounds bring the top's registers to within that of the mean.
proc plan_cost {shifts pairs partitions} {
  global balance_leaf_tolerance
  set worst 0.0
  set total 0.0
  set worst_pair ""
  set figures {}
  dict for {key corners} $pairs {
    lassign $key class launch capture
    if {$launch eq "top" || $capture eq "top"} {
      continue
    }
    foreach corner {SS FF} index {0 1} {
      if {[dict exists $corners $corner]} {
        lassign [dict get $corners $corner] count low high
        set shift [expr {[lindex [dict get $shifts $capture] $index] - [lindex [dict get $shifts $launch] $index]}]
        lappend figures [expr {max(abs($low + $shift), abs($high + $shift))}] "$class $launch to $capture at $corner"
      }
    }
  }
  dict for {name corners} $partitions {
    foreach corner {SS FF} index {0 1} {
      if {[dict exists $corners $corner]} {
        lassign [dict get $corners $corner] count low high mean
        set shift [lindex [dict get $shifts $name] $index]
        lappend figures [expr {abs($mean - $shift) + $balance_leaf_tolerance}] "top and $name at $corner"
      }
    }
  }
  foreach {cost label} $figures {
    if {$cost > $worst} {
      set worst $cost
      set worst_pair $label
    }
    set total [expr {$total + $cost}]
  }
  return [list $worst $total $worst_pair]
}

# Whether plan cost A is better than B by more than a tenth of a ps
proc better {a b} {
  lassign $a worst total
  lassign $b best_worst best_total
  expr {$worst < $best_worst - 0.1 || ($worst <= $best_worst + 0.1 && $total < $best_total - 0.1)}
}

# Choose one option a partition: a partition at a time, then two at a time,
# until no choice improves the plan. The plan starts without edits, and of
# plans that judge alike the one found first stands.
proc plan_partitions {lateness} {
  set pairs [dict get $lateness pair]
  set partitions [dict get $lateness partition]
  set names [lsort [dict keys $partitions]]
  set options [dict create]
  set choice [dict create]
  set shifts [dict create]
  foreach name $names {
    dict set options $name [partition_options $name]
    foreach option [dict get $options $name] {
      lassign $option label shift_ss shift_ff
      puts [format "clock balance: %-12s option %-60s %+6.1f ps at SS, %+6.1f ps at FF" $name $label $shift_ss $shift_ff]
    }
    dict set choice $name 0
    dict set shifts $name {0.0 0.0}
  }
  set cost [plan_cost $shifts $pairs $partitions]
  puts [format "clock balance: plan without edits %.1f ps worst, %.1f ps summed (worst: %s)" {*}$cost]
  # one partition at a time until nothing improves, then every two at once,
  # and again while that improves
  for {set pass 0} {$pass < 10} {incr pass} {
    for {set single 0} {$single < 10} {incr single} {
      set improved 0
      foreach name $names {
        set index 0
        foreach option [dict get $options $name] {
          lassign $option label shift_ss shift_ff
          set trial [dict replace $shifts $name [list $shift_ss $shift_ff]]
          set trial_cost [plan_cost $trial $pairs $partitions]
          if {[better $trial_cost $cost]} {
            set improved 1
            dict set choice $name $index
            set shifts $trial
            set cost $trial_cost
          }
          incr index
        }
      }
      if {!$improved} {
        break
      }
    }
    set improved 0
    foreach first $names {
      foreach second $names {
        if {[string compare $first $second] >= 0} {
          continue
        }
        set first_index 0
        foreach first_option [dict get $options $first] {
          set second_index 0
          foreach second_option [dict get $options $second] {
            set trial [dict replace $shifts $first [lrange $first_option 1 2] $second [lrange $second_option 1 2]]
            set trial_cost [plan_cost $trial $pairs $partitions]
            if {[better $trial_cost $cost]} {
              set improved 1
              dict set choice $first $first_index
              dict set choice $second $second_index
              set shifts $trial
              set cost $trial_cost
            }
            incr second_index
          }
          incr first_index
        }
      }
    }
    if {!$improved} {
      break
    }
  }
  puts [format "clock balance: plan %.1f ps worst, %.1f ps summed (worst: %s)" {*}$cost]
  set plan {}
  foreach name $names {
    lappend plan $name [lindex [dict get $options $name] [dict get $choice $name]]
  }
  return $plan
}

set lateness [boundary_lateness 0]
report_lateness before $lateness
set standing [standing_cells]
global_route -start_incremental
set changed_nets {}
set used_cells {}
set edits 0
foreach {name option} [plan_partitions $lateness] {
  lassign $option label shift_ss shift_ff
  if {$label eq "none"} {
    continue
  }
  foreach command [lrange $option 3 end] {
    {*}$command
  }
  puts [format "clock balance: %s clock pin: %s, %+.1f ps at SS, %+.1f ps at FF" $name $label $shift_ss $shift_ff]
  incr edits
}
route_edits $standing

# Then the top's boundary registers, a leaf net at a time, where the middle
# of their lateness lies beyond the leaves' tolerance at SS and on the same
# side at FF, the largest first. An early leaf gets a balance buffer ahead
# of its driver where that brings it closer by a margin. A late leaf's
# driver, and the clock gate ahead of it, are sized up, a few leaves at most
# below each parent, because each larger cell loads the parent and delays
# the leaves beside it. Where every leaf below a parent buffer is late, the
# parent is sized too. The rounds repeat on new measurements, since each
# edit moves the worst path of its endpoints to other registers.
for {set round 1} {$round <= $balance_rounds} {incr round} {
  set lateness [boundary_lateness $round]
  report_lateness "round $round" $lateness
  set round_edits $edits
  set standing [standing_cells]
  global_route -start_incremental
  set candidates {}
  dict for {name corners} [dict get $lateness leaf] {
    if {[dict exists $corners SS] && [dict exists $corners FF]} {
      lassign [dict get $corners SS] count low high
      lassign [dict get $corners FF] ff_count ff_low ff_high
      set middle [expr {($low + $high) / 2.0}]
      lappend candidates [list $name [expr {abs($middle)}] $middle [expr {($ff_low + $ff_high) / 2.0}]]
    }
  }
  set parent_edits [dict create]
  foreach candidate [lsort -real -decreasing -index 1 $candidates] {
    lassign $candidate name size middle ff_middle
    set net [$block findNet $name]
    if {$net eq "NULL" || [driver_of $net] eq "" || abs($middle) <= $balance_leaf_tolerance
        || $middle * $ff_middle <= 0 || ![is_buffer [[driver_of $net] getInst]]} {
      continue
    }
    set leaf [[driver_of $net] getInst]
    if {[$leaf getName] in $used_cells} {
      continue
    }
    if {$middle < 0} {
      if {abs($middle + $balance_buffer_delay) > abs($middle) - $balance_gain} {
        continue
      }
      lappend used_cells [$leaf getName]
      puts [format "clock balance: %s early by %.1f ps at SS, delayed by %s" $name [expr {-$middle}] [delay_net $net $balance_buffer]]
      incr edits
      continue
    }
    set feed_driver [driver_of [[$leaf findITerm A] getNet]]
    if {$feed_driver eq ""} {
      continue
    }
    set parent [[$feed_driver getInst] getName]
    set count [expr {[dict exists $parent_edits $parent] ? [dict get $parent_edits $parent] : 0}]
    if {$count >= $balance_parent_edits} {
      continue
    }
    set all_late [is_buffer [$feed_driver getInst]]
    foreach iterm [expr {$all_late ? [[$feed_driver getNet] getITerms] : {}}] {
      set output [[$iterm getInst] findITerm Y]
      if {![$iterm isInputSignal] || $output eq "NULL"} {
        continue
      }
      set sibling [[$output getNet] getName]
      if {![dict exists $lateness leaf $sibling SS]} {
        set all_late 0
        continue
      }
      lassign [dict get $lateness leaf $sibling SS] sibling_count sibling_low sibling_high
      if {($sibling_low + $sibling_high) / 2.0 <= $balance_leaf_tolerance / 2.0} {
        set all_late 0
      }
    }
    lassign [upsize_net $net $all_late] sized gain
    if {$sized ne ""} {
      dict set parent_edits $parent [expr {$count + 1}]
      puts [format "clock balance: %s late by %.1f ps at SS, sized %s, %.1f ps earlier" $name $middle $sized $gain]
      incr edits
    }
  }

  # Repair the hold misses that the moved leaves make inside the top.
  repair_and_route $standing
  if {$edits == $round_edits} {
    break
  }
}

set lateness [boundary_lateness final]
report_lateness after $lateness
puts "clock balance: $edits edits"
puts [format "clock balance: setup WNS at SS %.1f ps, hold WNS at FF %.1f ps" \
  [worst_slack -max -corner ss] [worst_slack -min -corner ff]]

run_hook clock_eco
save_stage clock_eco
