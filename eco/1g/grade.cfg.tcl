
# 1.0 GHz grade settings

# Constraints of the grade, written by constraints/speed_grade.py
set constraints constraints/${level}_1g.func.sdc

# The timing ECO swaps cells for others of the same footprint before it
# sizes or buffers, so that most repairs keep their places and wires.
set eco_footprint_round 1

# The repairs aim 10 ps past the clock, because the flow's extraction and
# the sign-off's differ by several ps on these paths.
set eco_setup_margin 10

# The B0 tile's netlist holds the index adders, so its SRAM address paths
# keep no reserve, as in revision B0.
if {$level eq "pe_tile"} {
  set sram_path_reserve 0
  set sram_path_repair_margin 0
}

# The reduction network's input slice stands halfway along the strip, so
# the paths from the west pins reach its data registers with a few ps to
# spare at 1.0 GHz, while its paths on to the reduction partition keep
# over 140 ps. Its data registers are clocked one buffer later, on the
# leaves that drive nothing else, which the cross-level skew and the port
# skew allow.
if {$level eq "cluster"} {
  set eco_late_registers {BUFx2_ASAP7_75t_R {u_red_in_slice.main_q* u_red_in_slice.skid_q*}}
}

# The output slice stands halfway too. Its data registers take the ready
# from the west pins and the data from the reduction partition with no ps
# to spare by sign-off, while their own paths to the west pins keep over
# 60 ps. Their leaves are delayed by one buffer as well, on the repaired
# and routed top (top_clock.tcl), so that the repairs stand as they are.
# The top then fills from that stage, as a top with its clock balance does.
if {$level eq "cluster"} {
  set late_leaves {BUFx2_ASAP7_75t_R {u_red_out_slice.main_q* u_red_out_slice.skid_q*}}
}
