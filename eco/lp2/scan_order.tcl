# Scan order by clock arrival

# The stitch by location runs before the tree, so a hop from Q to SI can
# meet a register whose clock comes later, on another branch. Here each
# chain keeps its registers and head, and is stitched again once the tree
# stands: leaf by leaf, from the latest leaf to the earliest, so that a hop
# never waits for a later clock and most hops share their leaf.
set block [ord::get_db_block]

# read the chains as the stitch wrote them
set chains {}
set chain_file [open $build_dir/scan_chains.txt]
foreach line [split [read $chain_file] "\n"] {
  if {[regexp {^chain (\S+) (\S+) (\S+) (\d+)$} $line -> name in_port out_port count]} {
    set current $name
    dict set chains $current [list $in_port $out_port $count {}]
  } elseif {[regexp {^  (\S+)$} $line -> flop]} {
    set inst [$block findInst $flop]
    if {$inst eq "NULL"} {
      error "scan flop $flop of chain $current is not in the database"
    }
    set entry [dict get $chains $current]
    lset entry 3 [concat [lindex $entry 3] [list $inst]]
    dict set chains $current $entry
  } elseif {$line ne "" && ![string match "#*" $line]} {
    error "unread line in scan_chains.txt: $line"
  }
}
close $chain_file

proc clock_leaf {flop} {
  return [[[$flop findITerm CLK] getNet] getName]
}

proc early_arrival {flop} {
  return [get_property [get_pins [$flop getName]/CLK] arrival_min_rise]
}

proc flop_center {flop} {
  set box [$flop getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Order the units of one chain. A unit is a register, or a synchronizer's
# first stage with the register after it, which must stay together.
proc order_units {units} {
  global band_height
  set leaves [dict create]
  foreach unit $units {
    set head [lindex $unit 0]
    dict lappend leaves [clock_leaf $head] $unit
  }

  # leaves from the latest to the earliest
  set ranked {}
  dict for {leaf members} $leaves {
    set total 0.0
    foreach unit $members {
      set total [expr {$total + [early_arrival [lindex $unit 0]]}]
    }
    lappend ranked [list [expr {$total / [llength $members]}] $leaf $members]
  }
  set ranked [lsort -real -decreasing -index 0 $ranked]

  # registers of a leaf in bands across it, turning at each band
  set order {}
  foreach entry $ranked {
    set keyed {}
    foreach unit [lindex $entry 2] {
      lassign [flop_center [lindex $unit 0]] x y
      set band [expr {$y / $band_height}]
      lappend keyed [list $band [expr {$band % 2 ? -$x : $x}] $unit]
    }
    foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
      lappend order {*}[lindex $item 2]
    }
  }
  return $order
}

set band_height [expr {[ord::microns_to_dbu 0.27] * 4}]
set chain_report [open $build_dir/scan_chains.txt w]
puts $chain_report "# Scan chains of $level in shift order, written by scan_order.tcl after the clock tree"
set hops_before 0
set hops_after 0
dict for {name entry} $chains {
  lassign $entry in_port out_port count flops
  if {[llength $flops] != $count} {
    error "chain $name lists [llength $flops] flops, its header $count"
  }

  # group each synchronizer's first stage with the register that follows it
  set units {}
  for {set k 0} {$k < [llength $flops]} {incr k} {
    set flop [lindex $flops $k]
    if {[string match $sync_first_stage [$flop getName]]} {
      lappend units [list $flop [lindex $flops [expr {$k + 1}]]]
      incr k
    } else {
      lappend units [list $flop]
    }
  }
  set order {}
  foreach unit [order_units $units] {
    lappend order {*}$unit
  }

  # count the hops that change leaf, before and after
  for {set k 1} {$k < [llength $flops]} {incr k} {
    incr hops_before [expr {[clock_leaf [lindex $flops $k]] ne [clock_leaf [lindex $flops [expr {$k - 1}]]]}]
    incr hops_after [expr {[clock_leaf [lindex $order $k]] ne [clock_leaf [lindex $order [expr {$k - 1}]]]}]
  }

  # stitch again from the chain's head to its output buffer
  set head [[[lindex $flops 0] findITerm SI] getNet]
  set tail_buffer [$block findInst [expr {$name eq "ring" ? "scan_ring_chain" : "scan_chain$name"}]_out_buffer]
  if {$tail_buffer eq "NULL"} {
    error "chain $name has no output buffer"
  }
  foreach flop $flops {
    [$flop findITerm SI] disconnect
  }
  set previous $head
  foreach flop $order {
    [$flop findITerm SI] connect $previous
    set previous [[$flop findITerm QN] getNet]
  }
  [$tail_buffer findITerm A] disconnect
  [$tail_buffer findITerm A] connect $previous
  lassign [flop_center [lindex $order end]] x y
  $tail_buffer setLocation $x $y

  puts $chain_report "chain $name $in_port $out_port $count"
  foreach flop $order {
    puts $chain_report "  [$flop getName]"
  }
}
close $chain_report
puts "Scan order: $hops_before hops changed clock leaf before, $hops_after after"
