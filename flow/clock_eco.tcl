# Clock balance of the routed top

source [file join [file dirname [file normalize [info script]]] common.tcl]
load_stage routed
set block [ord::get_db_block]
define_process_corner -ext_model_index 0 X

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc is_buffer {inst} {
  string match BUF* [[$inst getMaster] getName]
}

# Extract the top, write its netlist and parasitics, and time it flat with
# every partition's netlist at SS and FF. Each leaf net of the top's tree
# gets the range of its registers' lateness against the partition registers
# that they meet across a port, and each partition the mean.
proc boundary_lateness {round} {
  global rcx_rules build_dir flow_dir partitions
  extract_parasitics -ext_model_file $rcx_rules
  set netlist $build_dir/clock_eco_$round.v
  set spef $build_dir/clock_eco_$round.spef
  write_verilog $netlist
  write_spef $spef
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
      lassign $line kind name count low high mean
      dict set result $kind $name $corner [list $count $low $high $mean]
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
}

proc pin_of {iterm} {
  return [get_pins [string map {[ \\[ ] \\]} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]]
}

# Put a buffer ahead of the buffer that drives a net, which delays the net.
proc delay_net {net cell} {
  global changed_nets
  set block [ord::get_db_block]
  set leaf [[driver_of $net] getInst]
  set input [$leaf findITerm A]
  set feed [$input getNet]
  set name [string map {. _ / _ \\ _ [ _ ] _} [$net getName]]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $cell] clkbuf_balance_$name]
  set delayed [odb::dbNet_create $block clknet_balance_$name]
  $delayed setSigType CLOCK
  $input disconnect
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $delayed
  $input connect $delayed
  lassign [$leaf getLocation] x y
  $buffer setLocation $x [expr {$y - [[$leaf getMaster] getHeight]}]
  $buffer setPlacementStatus PLACED
  lappend changed_nets $feed $delayed
  return [$buffer getName]
}

# Feed the buffer that drives a net from one stage further up the tree,
# which makes the net earlier by that stage. A stage left without loads is
# removed.
proc advance_net {net} {
  global changed_nets
  set cell [[driver_of $net] getInst]
  set input [$cell findITerm A]
  set feed [$input getNet]
  set stage [[driver_of $feed] getInst]
  if {![is_buffer $stage]} {
    error "[$cell getName] is fed by [$stage getName], which is no buffer"
  }
  set upstream [[$stage findITerm A] getNet]
  $input disconnect
  $input connect $upstream
  lappend changed_nets $upstream $feed
  set skipped [$stage getName]
  if {[llength [$feed getITerms]] == 1} {
    odb::dbInst_destroy $stage
    odb::dbNet_destroy $feed
    set changed_nets [lsearch -all -inline -not -exact $changed_nets $feed]
  }
  return $skipped
}

# Size the buffer that drives a net, and the clock gate ahead of it if
# there is one, to the sizes that make the net earliest at SS, and return
# the time gained.
proc upsize_net {net parent_too} {
  global balance_sizes changed_nets used_cells
  set leaf [[driver_of $net] getInst]
  set cells [list $leaf]
  set feed_driver [driver_of [[$leaf findITerm A] getNet]]
  if {$feed_driver ne "" && ([string match ICG* [[[$feed_driver getInst] getMaster] getName]] || $parent_too)} {
    lappend cells [$feed_driver getInst]
  }
  set pin [pin_of [driver_of $net]]
  set start [get_property $pin arrival_max_rise]
  set sized {}
  foreach cell $cells {
    if {[$cell getName] in $used_cells} {
      continue
    }
    set original [$cell getMaster]
    set best $original
    set best_arrival [get_property $pin arrival_max_rise]
    set family [expr {[string match ICG* [$original getName]] ? "ICG" : "BUF"}]
    foreach size [dict get $balance_sizes $family] {
      set master [[ord::get_db] findMaster $size]
      if {$master eq "NULL" || [$master getName] eq [$original getName]} {
        continue
      }
      $cell swapMaster $master
      set arrival [get_property $pin arrival_max_rise]
      if {$arrival < $best_arrival - 0.5} {
        set best $master
        set best_arrival $arrival
      }
    }
    $cell swapMaster $best
    if {$best ne $original} {
      lappend used_cells [$cell getName]
      lappend sized "[$cell getName] [$best getName]"
      foreach iterm [$cell getITerms] {
        if {[$iterm getNet] ne "NULL"} {
          lappend changed_nets [$iterm getNet]
        }
      }
    }
  }
  return [list [join $sized ", "] [expr {$start - [get_property $pin arrival_max_rise]}]]
}

# Legalize the new and resized cells alone, with the others locked, and route
# the changed nets again. Fill follows in the next stage.
proc route_edits {standing} {
  global changed_nets build_dir top_layer used_cells
  set block [ord::get_db_block]
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $standing [$inst getName]]
        && [$inst getName] ni $used_cells} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  foreach net [lsort -unique $changed_nets] {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental -guide_file $build_dir/route.guide
  detailed_route -output_drc $build_dir/clock_eco_drc.rpt -bottom_routing_layer M2 -top_routing_layer $top_layer
  global_connect
  set changed_nets {}
}

proc standing_cells {} {
  set names [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set names [$inst getName] 1
  }
  return $names
}

# The tiles and the reduction partition first: a partition whose boundary
# paths put the top late on average gets a later clock pin, one early an
# earlier one.
set lateness [boundary_lateness 0]
report_lateness before $lateness
set standing [standing_cells]
global_route -start_incremental
set changed_nets {}
set used_cells {}
set edits 0
dict for {name corners} [dict get $lateness partition] {
  lassign [dict get $corners SS] count low high mean
  set pin_net [[[$block findInst $name] findITerm $balance_clock] getNet]
  if {$mean > $balance_tolerance} {
    puts "clock balance: $name clock pin delayed by [delay_net $pin_net $balance_buffer]"
    incr edits
  } elseif {$mean < -$balance_tolerance} {
    puts "clock balance: $name clock pin made earlier, skipping [advance_net $pin_net]"
    incr edits
  }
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
  estimate_parasitics -placement
  if {[worst_slack -min -corner ff] < 0} {
    repair_timing -hold -hold_margin 0
  }
  route_edits $standing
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
