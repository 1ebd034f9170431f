
# 1.0 GHz grade settings

# Constraints of the grade, written by constraints/speed_grade.py
set constraints constraints/${level}_1g.func.sdc

# The timing ECO swaps cells for others of the same footprint before it
# sizes or buffers, so that most repairs keep their places and wires.
set eco_footprint_round 1

# The repairs aim 10 ps past the clock, because the flow's extraction and
# the sign-off's differ by several ps on these paths.
set eco_setup_margin 10

# The top, laid out again at the grade's clock, keeps 20 ps of setup on the
# flow's timer, because sign-off and the flat timing of its port paths read
# up to 5 ps below it.
# Its input ports' hold buffers take a faster threshold where hold allows.
if {$level eq "cluster"} {
  set eco_setup_margin 20
  set eco_repair_below 20
  set eco_fast_hold_buffers 1
}

# The top's hold in scan shift, from scan_en to its flops, is left to the
# timing ECO on the routed top, which repairs both modes. At global route
# its repair took 2,712 hold buffers that cost 40 ps of setup at 1.0 ns.
if {$level eq "cluster"} {
  set grt_shift_hold_repair 0
}

# Since the partitions took their scan_en hold buffers, the top routes
# globally about 35 ps short at 1.0 ns, where it was 1.4 ps over. Detailed
# routing and the timing ECO on the routed top recovered that in a trial of
# run R22 (-25.8 ps after routing, +2.7 ps after the ECO), so the top goes on
# to detailed routing from up to 45 ps short.
if {$level eq "cluster"} {
  set route_setup_floor -45
}

# The top's clock balance edits the partitions' clock pins alone. On the
# top laid out again in run R23, its leaf rounds widened the class that they
# aimed at (chain 37.0 ps before, 65.1 ps after the first round and 55.0 ps
# after the third), since upsized leaves and gates load their parents.
if {$level eq "cluster"} {
  set balance_rounds 0
}

# The B0 tile's netlist holds the index adders, so its SRAM address paths
# keep no reserve, as in revision B0.
if {$level eq "pe_tile"} {
  set sram_path_reserve 0
  set sram_path_repair_margin 0
}

# Placement regions of the top: each west-port slice is held beside its own
# pins in the west region, so that the pin side keeps the short paths that
# the port budgets leave it and the band wires lie on the partition side.
# Each entry gives the region's name, its box in um and the registers that
# it holds. Their logic follows them by wire length.
if {$level eq "cluster"} {
  set place_regions {
    dma_slices {0 8 10 48} {u_dma_engine.u_in_slice.* u_dma_engine.u_out_slice.*}
    reduction_network_slices {0 54 8 80} {u_red_in_slice.* u_red_out_slice.* red_pending_q* red_passed_q*}
  }
}
