# Global route

source [file join [file dirname [file normalize [info script]]] common.tcl]
load_stage cts
# Scan shift joins the repairs here unless the level's settings leave it to a
# later stage that times both modes.
set grt_shift_mode [expr {![info exists grt_shift_hold_repair] || $grt_shift_hold_repair}]
if {$grt_shift_mode} {
  add_shift_mode
}

# the partitions' supply metal past their outlines, which their abstracts
# leave out
if {[llength $partitions] > 0} {
  overhang_obstructions
}

# route on gcells; an overflow stops the flow here
set_global_routing_layer_adjustment M2-$top_layer $route_layer_adjustment
set_global_routing_layer_adjustment M2 $route_m2_adjustment
global_route -guide_file $build_dir/route.guide -congestion_report_file $build_dir/congestion.rpt \
  -congestion_iterations 100 -verbose

# repair setup and hold on the global routes
estimate_parasitics -global_routing
puts [format "global route: setup WNS at SS %.1f ps, hold WNS at FF %.1f ps before repair" \
  [worst_slack -max -corner ss] [worst_slack -min -corner ff]]

# The tree stage repaired slew and load. A second repair_design on global
# routes strung dozens of small buffers along the top's long band nets and
# cost them 550 ps, so it is left out here.
global_route -start_incremental
limit_sram_paths
repair_timing -setup
if {![info exists grt_hold_repair] || $grt_hold_repair} {
  set held_nets {}
  if {[llength $sram_paths] > 0} {
    set held_nets [sram_path_nets]
    hold_nets $held_nets 1
  }
  repair_timing -hold -hold_margin $hold_margin {*}[hold_repair_options]
  if {[llength $held_nets] > 0} {
    hold_nets $held_nets 0
  }
}
detailed_placement
global_route -end_incremental -guide_file $build_dir/route.guide -congestion_report_file $build_dir/congestion.rpt
check_placement

# supplies of the new cells
global_connect

# Detailed routing starts only from routes whose setup nearly meets.
estimate_parasitics -global_routing
set wns [worst_slack -max -corner ss]
set hold_wns [worst_slack -min -corner ff]
puts [format "global route: setup WNS at SS %.1f ps, TNS %.1f ps, hold WNS at FF %.1f ps" \
  $wns [total_negative_slack -max -corner ss] $hold_wns]
if {$grt_shift_mode} {
  puts [format "global route: scan shift hold WNS at SS %.1f ps, at FF %.1f ps" \
    [worst_slack -min -scene shift_ss] [worst_slack -min -scene shift_ff]]
}
if {[llength $sram_paths] > 0} {
  lassign [sram_path_pins] through to
  set paths [find_timing_paths -through $through -to $to -path_delay max -corner ss]
  puts [format "global route: SRAM read to SRAM address slack at SS %.1f ps beyond the reserve of %.0f ps" \
    [get_property [lindex $paths 0] slack] [expr {$sram_path_reserve + $sram_path_repair_margin}]]
}
if {$wns < $route_setup_floor} {
  error [format "setup misses by %.1f ps on the global routes, beyond %.0f ps" $wns $route_setup_floor]
}

run_hook global_route
save_stage global_route
