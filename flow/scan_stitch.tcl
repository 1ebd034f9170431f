# Scan stitch by location

source [file join [file dirname [file normalize [info script]]] common.tcl]
load_stage global_place

set db [ord::get_db]
set block [ord::get_db_block]
set buffer_master [$db findMaster BUFx2_ASAP7_75t_R]
set band_height [expr {[ord::microns_to_dbu 0.27] * 4}]

# Follow a clock net back through gates and buffers to its port.
proc clock_port {flop} {
  set net [[$flop findITerm CLK] getNet]
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
      return ""
    }
    set cell [$driver getInst]
    set input [$cell findITerm CLK]
    if {$input eq "NULL"} {
      set input [$cell findITerm A]
    }
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# The flop that a synchronizer's first stage feeds, through at most one
# inverter or buffer.
proc next_stage {flop} {
  set net [[$flop findITerm QN] getNet]
  if {$net eq "NULL"} {
    return ""
  }
  foreach hop {0 1} {
    set follow ""
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set cell [$iterm getInst]
      if {[string match SDF* [[$cell getMaster] getName]] && [[$iterm getMTerm] getName] eq "D"} {
        return $cell
      }
      set output [$cell findITerm Y]
      if {$output ne "NULL"} {
        set follow [$output getNet]
      }
    }
    if {$follow eq "" || $follow eq "NULL"} {
      return ""
    }
    set net $follow
  }
  return ""
}

proc center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Sort units into strips along x with the given sizes, moving single flops
# across strip borders so that every strip gets its size exactly.
proc split_strips {units sizes} {
  set units [lsort -integer -index 1 $units]
  set strips {}
  set total 0
  set bound 0
  set strip {}
  set index 0
  foreach size $sizes {
    incr bound $size
    set strip {}
    while {$index < [llength $units] && $total < $bound} {
      set unit [lindex $units $index]
      lappend strip $unit
      incr total [llength [lindex $unit 0]]
      incr index
    }
    lappend strips $strip
  }
  for {set k 0} {$k < [llength $sizes] - 1} {incr k} {
    set want [lindex $sizes $k]
    while {1} {
      set have 0
      foreach unit [lindex $strips $k] {
        incr have [llength [lindex $unit 0]]
      }
      if {$have == $want} {
        break
      }
      set this [lindex $strips $k]
      set next [lindex $strips [expr {$k + 1}]]
      if {$have > $want} {
        set pick [lsearch -index 3 -exact -all $this single]
        set pick [lindex $pick end]
        set next [linsert $next 0 [lindex $this $pick]]
        set this [lreplace $this $pick $pick]
      } else {
        set pick [lindex [lsearch -index 3 -exact -all $next single] 0]
        if {$pick eq ""} {
          error "no single flop left to balance scan chain $k"
        }
        lappend this [lindex $next $pick]
        set next [lreplace $next $pick $pick]
      }
      lset strips $k $this
      lset strips [expr {$k + 1}] $next
    }
  }
  return $strips
}

# Order a strip in bands, turning at each band, and end the chain at the
# end nearer its output port, because the output is timed in the functional
# mode and the input is not.
proc snake {strip out_port} {
  global band_height block
  set keyed {}
  foreach unit $strip {
    lassign $unit members x y
    set band [expr {$y / $band_height}]
    lappend keyed [list $band [expr {$band % 2 ? -$x : $x}] $members $x $y]
  }
  set keyed [lsort -integer -index 0 [lsort -integer -index 1 $keyed]]
  set port_box [[lindex [[$block findBTerm $out_port] getBPins] 0] getBBox]
  set port_x [expr {([$port_box xMin] + [$port_box xMax]) / 2}]
  set port_y [expr {([$port_box yMin] + [$port_box yMax]) / 2}]
  lassign [lrange [lindex $keyed 0] 3 4] first_x first_y
  lassign [lrange [lindex $keyed end] 3 4] last_x last_y
  if {abs($first_x - $port_x) + abs($first_y - $port_y) < abs($last_x - $port_x) + abs($last_y - $port_y)} {
    set keyed [lreverse $keyed]
  }
  set order {}
  foreach entry $keyed {
    lappend order {*}[lindex $entry 2]
  }
  return $order
}

# Wire one chain from its head net through the flops to its output port.
proc stitch {chain_name head_net flops out_port} {
  global block buffer_master
  set previous $head_net
  set count 0
  foreach flop $flops {
    [$flop findITerm SI] connect $previous
    set output [$flop findITerm QN]
    set previous [$output getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "${chain_name}_q$count"]
      $output connect $previous
    }
    incr count
  }
  set port_net [[$block findBTerm $out_port] getNet]
  set buffer [odb::dbInst_create $block $buffer_master "${chain_name}_out_buffer"]
  [$buffer findITerm A] connect $previous
  [$buffer findITerm Y] connect $port_net
  lassign [center [lindex $flops end]] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
}

# Free an output port from the tie-off that drives it in the RTL, and remove
# the buffer and tie cell that are left without loads.
proc free_port {port} {
  global block
  set net [[$block findBTerm $port] getNet]
  set driver [driver_of $net]
  while {$driver ne ""} {
    set cell [$driver getInst]
    $driver disconnect
    set loads 0
    foreach iterm [$cell getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        incr loads
      }
    }
    if {$loads > 0} {
      break
    }
    set inputs {}
    foreach iterm [$cell getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs [$iterm getNet]
      }
    }
    odb::dbInst_destroy $cell
    set driver ""
    foreach input $inputs {
      set upstream [driver_of $input]
      if {$upstream ne "" && [llength [$input getITerms]] == 1 && [llength [$input getBTerms]] == 0} {
        set driver $upstream
      }
    }
  }
}

# Move the partition that drives an output port onto a new net, which heads
# the top's own part of that chain.
proc take_driver {port chain_name} {
  global block
  set net [[$block findBTerm $port] getNet]
  set driver [driver_of $net]
  if {$driver eq ""} {
    error "port $port has no driver to head chain $chain_name"
  }
  set head [odb::dbNet_create $block "${chain_name}_head"]
  $driver disconnect
  $driver connect $head
  return $head
}

# Group the scan flops by clock port. The chains are ordered for rising
# edges alone, so a falling-edge flop stops the stitch.
set domains [dict create]
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[string match SDFL* $master_name]} {
    error "falling-edge scan flop [$inst getName] has no place in the chains"
  }
  if {[string match SDF* $master_name]} {
    dict lappend domains [clock_port $inst] $inst
  }
}
foreach port [dict keys $domains] {
  if {$port ni {clk ring_clk}} {
    error "[llength [dict get $domains $port]] scan flops are clocked from '$port', not clk or ring_clk"
  }
}

# Keep each synchronizer's first stage just ahead of its second, so the chain
# neither ends on it nor takes a second load from it.
proc units_of {flops} {
  global sync_first_stage
  set firsts [dict create]
  foreach flop $flops {
    if {[string match $sync_first_stage [$flop getName]]} {
      set second [next_stage $flop]
      if {$second eq ""} {
        error "synchronizer stage [$flop getName] feeds no flop"
      }
      dict set firsts $second $flop
    }
  }
  set seconds [dict values $firsts]
  set units {}
  foreach flop $flops {
    if {[lsearch -exact $seconds $flop] >= 0} {
      continue
    }
    lassign [center $flop] x y
    if {[dict exists $firsts $flop]} {
      lappend units [list [list [dict get $firsts $flop] $flop] $x $y pair]
    } else {
      lappend units [list [list $flop] $x $y single]
    }
  }
  return $units
}

set report [open $build_dir/scan_chains.txt w]
puts $report "# Scan chains of $level in shift order, written by flow/scan_stitch.tcl"

# core chains, balanced over the strips
set core [dict get $domains clk]
set base [expr {[llength $core] / $scan_chains}]
set extra [expr {[llength $core] % $scan_chains}]
set sizes {}
for {set k 0} {$k < $scan_chains} {incr k} {
  lappend sizes [expr {$base + ($k < $extra)}]
}
set strips [split_strips [units_of $core] $sizes]
for {set k 0} {$k < $scan_chains} {incr k} {
  set flops [snake [lindex $strips $k] "scan_out\[$k\]"]
  set name scan_chain$k
  if {$scan_head eq "port"} {
    free_port "scan_out\[$k\]"
    set head [[$block findBTerm "scan_in\[$k\]"] getNet]
  } else {
    set head [take_driver "scan_out\[$k\]" $name]
  }
  stitch $name $head $flops "scan_out\[$k\]"
  puts "Chain $k: [llength $flops] flops from scan_in\[$k\] to scan_out\[$k\]"
  puts $report "chain $k scan_in\[$k\] scan_out\[$k\] [llength $flops]"
  foreach flop $flops {
    puts $report "  [$flop getName]"
  }
}

# ring chain
if {[dict exists $domains ring_clk]} {
  set flops [snake [lindex [split_strips [units_of [dict get $domains ring_clk]] \
    [list [llength [dict get $domains ring_clk]]]] 0] scan_ring_out]
  if {$scan_head eq "port"} {
    free_port scan_ring_out
    set head [[$block findBTerm scan_ring_in] getNet]
  } else {
    set head [take_driver scan_ring_out scan_ring_chain]
  }
  stitch scan_ring_chain $head $flops scan_ring_out
  puts "Ring chain: [llength $flops] flops from scan_ring_in to scan_ring_out"
  puts $report "chain ring scan_ring_in scan_ring_out [llength $flops]"
  foreach flop $flops {
    puts $report "  [$flop getName]"
  }
} else {
  error "no scan flops on ring_clk"
}
close $report

run_hook scan_stitch
save_stage scan_stitch
