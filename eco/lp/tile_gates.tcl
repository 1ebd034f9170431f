# SRAM clock gates on the routed B0 tile

source [file join [file dirname [file normalize [info script]]] common.tcl]
source $flow_dir/clock_edits.tcl

# Start from the B0 tile after its clock trim, before fill.
set base $::env(GATE_BASE)
puts "Loading $base"
read_libraries
read_db $base
set ::clock_tree_built 1
session_settings
set_propagated_clock [all_clocks]
routing_layers
file mkdir $build_dir

set block [ord::get_db_block]
set db [ord::get_db]

proc macro_clock_pin {macro} {
  return [get_pins [string map {[ \\[ ] \\]} [$macro getName]]/clk]
}

proc arrivals {macro} {
  set pin [macro_clock_pin $macro]
  return [list [get_property $pin arrival_max_rise] [get_property $pin arrival_min_rise]]
}

# Distance of a macro's clock from its B0 arrival, FF weighted as in the
# tile's clock trim
proc clock_shift {macro before} {
  global clock_trim_ff_weight
  lassign [arrivals $macro] ss ff
  lassign $before ss_before ff_before
  return [expr {max(abs($ss - $ss_before), $clock_trim_ff_weight * abs($ff - $ff_before))}]
}

# The scan enable net of the scan flop nearest to a point
proc nearest_scan_enable {x y} {
  set best ""
  set best_distance 1e12
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match SDF* [[$inst getMaster] getName]]} {
      continue
    }
    lassign [$inst getLocation] inst_x inst_y
    set distance [expr {abs($inst_x - $x) + abs($inst_y - $y)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set best [[$inst findITerm SE] getNet]
    }
  }
  if {$best eq "" || $best eq "NULL"} {
    error "no scan flop with a scan enable net found"
  }
  return $best
}

# the tile's macros and their clocks as B0 routed them
extract_wires $build_dir/gates_before.spef
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
if {[llength $macros] != 6} {
  error "expected six SRAM macros, found [llength $macros]"
}
set before [dict create]
foreach macro $macros {
  dict set before [$macro getName] [arrivals $macro]
}
set setup_before [worst_slack -max -corner ss]
set hold_before [worst_slack -min -corner ff]

# Put a clock gate in place of each macro's own leaf buffer. Its enable is
# the macro's chip enable and its test enable the nearest scan enable net.
set changed_nets {}
set used_cells {}
set standing [standing_cells]
global_route -start_incremental
foreach macro $macros {
  set name [$macro getName]
  set clock [$macro findITerm clk]
  set leaf_net [$clock getNet]
  set leaf [[driver_of $leaf_net] getInst]
  if {![is_buffer $leaf] || [llength [$leaf_net getITerms]] != 2} {
    error "$name: clock driver [$leaf getName] is no buffer of its own"
  }
  set feed [[$leaf findITerm A] getNet]
  set enable [[$macro findITerm ce_in] getNet]
  lassign [$leaf getLocation] x y
  set scan_enable [nearest_scan_enable $x $y]
  set wrapper [string range $name 0 [expr {[string last . $name] - 1}]]
  set leaf_name [$leaf getName]
  odb::dbInst_destroy $leaf

  set gate [odb::dbInst_create $block [$db findMaster [lindex $gate_sizes 0]] $wrapper.u_gate.u_icg]
  [$gate findITerm CLK] connect $feed
  [$gate findITerm GCLK] connect $leaf_net
  [$gate findITerm ENA] connect $enable
  [$gate findITerm SE] connect $scan_enable
  $gate setLocation $x $y
  $gate setPlacementStatus PLACED
  lappend changed_nets $feed $leaf_net $enable $scan_enable
  lappend used_cells [$gate getName]
  puts "tile gates: $name clocked by [$gate getName] in place of $leaf_name, enable [$enable getName], test enable [$scan_enable getName]"
}

# Size each gate so that its macro's clock stays nearest to B0's.
foreach macro $macros {
  set name [$macro getName]
  set gate [$block findInst [string range $name 0 [expr {[string last . $name] - 1}]].u_gate.u_icg]
  set best [$gate getMaster]
  set best_shift [clock_shift $macro [dict get $before $name]]
  foreach size $gate_sizes {
    $gate swapMaster [$db findMaster $size]
    set shift [clock_shift $macro [dict get $before $name]]
    if {$shift < $best_shift} {
      set best [$gate getMaster]
      set best_shift $shift
    }
  }
  $gate swapMaster $best
  puts [format "tile gates: %s gate sized %s, clock %.1f ps from B0's (estimate before routing)" $name [$best getName] $best_shift]
}

# legalize the gates and route their nets
route_edits $standing

# Repair hold where the new clocks break it, in rounds on new wires.
for {set round 1} {$round <= $gate_hold_rounds} {incr round} {
  extract_wires $build_dir/gates_$round.spef
  set hold [worst_slack -min -corner ff]
  puts [format "tile gates round %d: setup WNS at SS %.1f ps, hold WNS at FF %.1f ps" $round [worst_slack -max -corner ss] $hold]
  if {$hold >= $gate_hold_margin} {
    break
  }
  set standing [standing_cells]
  global_route -start_incremental
  set held [sram_path_nets]
  hold_nets $held 1
  repair_timing -hold -hold_margin $gate_hold_margin -skip_pin_swap -skip_gate_cloning -skip_buffer_removal
  hold_nets $held 0
  route_edits $standing
}

# report the gated clocks against B0's
extract_wires $build_dir/gates_final.spef
foreach macro $macros {
  set name [$macro getName]
  lassign [dict get $before $name] ss_before ff_before
  lassign [arrivals $macro] ss ff
  set gate [string range $name 0 [expr {[string last . $name] - 1}]].u_gate.u_icg
  set enable_slack [get_property [get_pins [string map {[ \\[ ] \\]} $gate]/ENA] slack_max]
  puts [format "tile gates: %s clock at SS %.1f ps (B0 %.1f), at FF %.1f ps (B0 %.1f), gate enable setup slack %.1f ps" \
    $name $ss $ss_before $ff $ff_before $enable_slack]
}
puts [format "tile gates: setup WNS at SS %.1f ps (B0 %.1f), hold WNS at FF %.1f ps (B0 %.1f)" \
  [worst_slack -max -corner ss] $setup_before [worst_slack -min -corner ff] $hold_before]

save_stage clock_eco
