# Grade top: late clock of named register groups
#
# Runs on the repaired and routed top, between its timing ECO and fill, so
# that the repairs stand as they are. Each leaf clock net whose loads are
# all registers of a group in late_leaves gets a buffer ahead of its
# driver. Hold is repaired where that breaks it, and the edits are
# legalized and routed.

source [file join [file dirname [file normalize [info script]]] common.tcl]
source $flow_dir/clock_edits.tcl
load_stage routed

# time the top on its own wires
extract_wires $build_dir/top_clock_before.spef
puts [format "top clock: before, setup WNS at SS %.1f ps, hold WNS at FF %.1f ps" \
  [worst_slack -max -corner ss] [worst_slack -min -corner ff]]

# Delay the leaves of each group.
set changed_nets {}
set used_cells {}
set standing [standing_cells]
global_route -start_incremental
set delayed 0
dict for {cell patterns} $late_leaves {
  foreach net [group_leaves $patterns] {
    puts "top clock: delaying [$net getName] ([expr {[llength [$net getITerms]] - 1}] registers) with [delay_net $net $cell]"
    incr delayed
  }
}
if {$delayed == 0} {
  error "no leaf drives only the registers of $late_leaves"
}

# Repair hold where the later clock breaks it, then route.
repair_and_route $standing

# time the result on its new wires
extract_wires $build_dir/top_clock_after.spef
puts [format "top clock: after, %d leaves delayed, setup WNS at SS %.1f ps, hold WNS at FF %.1f ps" \
  $delayed [worst_slack -max -corner ss] [worst_slack -min -corner ff]]

save_stage clock_eco
