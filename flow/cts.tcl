# Clock tree

source [file join [file dirname [file normalize [info script]]] common.tcl]
load_stage placed

# Estimate clock wires on M5, where the tree is routed.
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# Take the SRAM clock pins off the clock, so that the tree builder puts
# them on no separate early macro tree.
set block [ord::get_db_block]
set sram_clocks {}
foreach inst [$block getInsts] {
  if {![string match fakeram* [[$inst getMaster] getName]]} {
    continue
  }
  set clock_pin [$inst findITerm clk]
  lappend sram_clocks $inst [$clock_pin getNet]
  $clock_pin disconnect
}
puts "Took [expr {[llength $sram_clocks] / 2}] SRAM clock pins off the clock"

# build the trees of every clock, with any options that the level's
# settings add
if {![info exists clock_tree_options]} {
  set clock_tree_options {}
}
clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers -max_skew $clock_max_skew \
  -max_sink_slew $clock_sink_slew {*}$clock_tree_options

# Clock each SRAM at the level of the registers around it: a copy of the
# nearest register's leaf buffer, fed from the same net, drives the SRAM's
# clock pin alone. Hung on the leaf itself, two SRAMs stretched one leaf to
# 90 ps of slew.
proc nearest_leaf {inst clock_net} {
  set box [$inst getBBox]
  set x [$box xMin]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set best ""
  set best_distance 0
  foreach flop [[ord::get_db_block] getInsts] {
    set master [$flop getMaster]
    if {![$master isSequential] || [string match ICG* [$master getName]]} {
      continue
    }
    set clock_pin [$flop findITerm CLK]
    if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} {
      continue
    }
    set leaf [$clock_pin getNet]
    if {[root_net $leaf] ne $clock_net} {
      continue
    }
    lassign [$clock_pin getAvgXY] found flop_x flop_y
    set distance [expr {abs($flop_x - $x) + abs($flop_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $leaf
      set best_distance $distance
    }
  }
  return $best
}

# Follow a net up the tree's buffers to the net of the clock's port.
proc root_net {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    if {[llength [$net getBTerms]] > 0} {
      return $net
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return $net
    }
    set input [$driver findITerm A]
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      return $net
    }
    set net [$input getNet]
  }
  return $net
}

foreach {inst clock_net} $sram_clocks {
  set leaf [nearest_leaf $inst $clock_net]
  if {$leaf eq ""} {
    error "no register of [$clock_net getName] found for [$inst getName]"
  }
  set leaf_buffer ""
  foreach iterm [$leaf getITerms] {
    if {[$iterm isOutputSignal]} {
      set leaf_buffer [$iterm getInst]
    }
  }
  set feed [[$leaf_buffer findITerm A] getNet]
  set name [string map {. _ / _} [$inst getName]]
  set buffer [odb::dbInst_create $block [$leaf_buffer getMaster] clkbuf_sram_$name]
  set sram_clock [odb::dbNet_create $block clknet_sram_$name]
  $sram_clock setSigType CLOCK
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $sram_clock
  [$inst findITerm clk] connect $sram_clock
  lassign [[$inst findITerm clk] getAvgXY] found pin_x pin_y
  $buffer setLocation $pin_x $pin_y
  $buffer setPlacementStatus PLACED
  puts "Clocked [$inst getName] from [$feed getName] through [$buffer getName]"
}

# The port budgets follow the tree's mean arrival from here on.
set ::clock_tree_built 1
read_sdc $constraints
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer M5
estimate_parasitics -placement
report_clock_skew
report_clock_latency -clock clk

# A step of the level's own on the built tree, where its settings name one
if {[info exists clock_tree_script]} {
  source $clock_tree_script
}

# legalize the tree's cells
detailed_placement

# repair setup at the slow corner
estimate_parasitics -placement
repair_design
limit_sram_paths
repair_timing -setup
detailed_placement

# Repair hold at the fast corner, unless the level leaves hold to the
# routed stages. The nets from the control store's read data to the SRAM
# addresses are held, so that hold delay lands on the flop-driven inputs
# ahead of the last select.
if {![info exists cts_hold_repair] || $cts_hold_repair} {
  estimate_parasitics -placement
  set held_nets {}
  if {[llength $sram_paths] > 0} {
    set held_nets [sram_path_nets]
    hold_nets $held_nets 1
    puts "Held [llength $held_nets] nets on the SRAM address paths for hold repair"
  }
  repair_timing -hold -hold_margin $hold_margin {*}[hold_repair_options]
  if {[llength $held_nets] > 0} {
    hold_nets $held_nets 0
  }
  detailed_placement
}
check_placement

# supplies of the new cells
global_connect
check_power_grid -net VDD
check_power_grid -net VSS

# slack after the tree
estimate_parasitics -placement
puts [format "cts: setup WNS at SS %.1f ps, hold WNS at FF %.1f ps" \
  [worst_slack -max -corner ss] [worst_slack -min -corner ff]]
if {[llength $sram_paths] > 0} {
  lassign [sram_path_pins] through to
  set paths [find_timing_paths -through $through -to $to -path_delay max -corner ss]
  puts [format "cts: SRAM read to SRAM address slack at SS %.1f ps beyond the reserve of %.0f ps" \
    [get_property [lindex $paths 0] slack] [expr {$sram_path_reserve + $sram_path_repair_margin}]]
}

run_hook cts
save_stage cts
