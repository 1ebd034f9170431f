# B0 tile settings

# The index adders stand in the B0 netlist, so the SRAM address paths keep
# no reserve and no repair margin. The bound that the flow sets on them is
# then the clock period, which gives the same slack as the clock itself.
set sram_path_reserve 0
set sram_path_repair_margin 0

# Clock tree: the B0 netlist led the tree builder's default clusters to
# eight or nine registers a leaf and to a sixth stage, which clocked the
# registers 36 ps later at SS than A0's (R10). Leaf clusters of up to 30
# registers, as A0's tree made, and the larger buffers to drive them bring
# the tree back to five stages and to A0's insertion.
set clock_buffers {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R BUFx16f_ASAP7_75t_R BUFx24_ASAP7_75t_R}
set clock_tree_options {-sink_clustering_size 30}

# The root of the tree goes beside the clk pin, as A0's stands
# (tile_tree.tcl).
set clock_tree_script $flow_dir/tile_tree.tcl

# Then, on the routed tile, each leaf driver whose registers lie off the
# tree's mean is sized toward it (tile_clock.tcl).
set clock_trim_rounds 3
set clock_trim_tolerance 7
set clock_trim_ff_weight 2
set clock_trim_gain 2
# Slew bound at SS for a sized driver's registers: the sign-off limit is
# 60 ps at TT, and slews at SS run about a third above those at TT.
set clock_trim_slew 50
# Sizes within each family, in every Vt, since a faster Vt moves a leaf of
# few registers more than a larger size does.
set clock_trim_sizes [dict create BUF {} ICG {}]
foreach vt {R L SL} {
  foreach size {BUFx4 BUFx6f BUFx8 BUFx10 BUFx12 BUFx12f BUFx16f BUFx24} {
    dict lappend clock_trim_sizes BUF ${size}_ASAP7_75t_$vt
  }
  foreach size {ICGx2 ICGx3 ICGx4 ICGx5 ICGx6p67DC ICGx8DC} {
    dict lappend clock_trim_sizes ICG ${size}_ASAP7_75t_$vt
  }
}
