# Cluster settings

set top_module cluster
set partitions {pe_tile reduction}
set top_layer M7

# outline: the 6:1 strip. The rows stop at least two rows short of the
# north and south edges, so that the supply vias of the outer rails keep clear of the
# link pins on M5.
set die_area {0 0 539.7 89.95}
set core_area {0 0.54 539.7 89.37}

# Partitions sit in one row between the north and south bands. The tile
# pitch of 114.24 um is a multiple of the M5 pitch, so every partition's
# north and south pins lie on the top's M5 tracks and are single tracks.
set tile_origins {44.976 159.216 273.456 387.696}
set row_y 10.944
set macros [list \
  tile0 pe_tile R0 [lindex $tile_origins 0] $row_y \
  tile1 pe_tile R0 [lindex $tile_origins 1] $row_y \
  tile2 pe_tile R0 [lindex $tile_origins 2] $row_y \
  tile3 pe_tile R0 [lindex $tile_origins 3] $row_y \
  reduction reduction R0 501.072 $row_y]
set macro_halo 1.0
set channels {}
set partition_channel_limit 10.0
set tap_distance 25

# Power grid: rails in the top's rows, fed from M7 straps at 8.16 um, a
# fourteenth of the tile pitch, so every tile meets them at the same points.
# The pitch is half that of a grid that merely feeds the rails, because the
# partitions draw their current through these crossings.
set pdn_straps {
  {M7 0.576 0.384 8.160 4.080}
}
# Space the V6 cuts of the rail stacks as the deck's V6 spacing rule needs.
set pdn_connects {
  {{M1 M2}}
  {{M2 M7} {0.34 0.08}}
}
set pdn_macro_grids {
  {partitions {pe_tile reduction} {M6 M7} {0.34 0.08}}
}
set pdn_pin_layer M7

# pins: north and south follow each tile's own link pins, mirrored
set pin_copies {}
set north_renames {}
for {set tile 0} {$tile < 4} {incr tile} {
  lappend pin_copies [list pe_tile north link_n_ link_n${tile}_ north [lindex $tile_origins $tile]]
  lappend north_renames link_n${tile}_tx_ link_s${tile}_rx_ link_n${tile}_rx_ link_s${tile}_tx_
}
lappend pin_copies [list pe_tile west ring_in_ ring_in_ west $row_y]
set pin_groups {
  {west M4  0.5 10.4 {link_w_rx_valid link_w_rx_data link_w_rx_credit
                      link_w_tx_credit link_w_tx_valid link_w_tx_data}}
  {west M4 11.0 44.0 {dma_in_tvalid dma_in_tlast dma_in_tready dma_in_tdata}}
  {west M6 11.0 44.0 {dma_out_tvalid dma_out_tlast dma_out_tready dma_out_tdata}}
  {west M4 45.0 56.0 {scan_in rst_n ring_rst_n clk ring_clk scan_en
                      scan_ring_in scan_ring_out scan_out}}
  {west M4 57.0 75.2 {red_out_valid red_out_data red_out_ready
                      red_in_ready red_in_valid red_in_data}}
}
set pin_mirrors [list \
  [list north south $north_renames] \
  {west east {link_w_rx_ link_e_tx_ link_w_tx_ link_e_rx_ ring_in_ ring_out_}}]
set pin_width {M4 0.024 M5 0.024 M6 0.032}
set pin_depth 0.240

# Scan: the top's own flops close each chain behind the reduction partition.
set scan_chains 8
set scan_head driver
set scan_head_block u_reduction
set sync_first_stage {*stage1_q*}

# placement
set place_density 0.60
set sram_paths {}

# clock tree: clock wires estimated on M5
set clock_root_buffer BUFx12_ASAP7_75t_R
set clock_buffers {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R}
set clock_max_skew 20

# Clock balance on the routed top. The tree builder reaches the partitions'
# clock pins through a macro tree balanced on placement estimates, so after
# routing some partitions and some small leaves of the top's boundary
# registers miss the registers that they meet. A partition's pin takes the
# edit that best evens out every pair of levels; a top leaf whose registers
# lie beyond the leaves' tolerance takes one if it gains a margin. A balance
# buffer adds about 22 ps at SS and 11 ps at FF.
set balance_clock clk
set balance_buffer BUFx2_ASAP7_75t_R
set balance_buffer_delay 22
set balance_leaf_tolerance 20
set balance_gain 5
set balance_parent_edits 2
set balance_rounds 3
set balance_sizes {
  BUF {BUFx4_ASAP7_75t_R BUFx6f_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx10_ASAP7_75t_R BUFx12_ASAP7_75t_R BUFx12f_ASAP7_75t_R BUFx16f_ASAP7_75t_R}
  ICG {ICGx2_ASAP7_75t_R ICGx3_ASAP7_75t_R ICGx4_ASAP7_75t_R ICGx5_ASAP7_75t_R ICGx6p67DC_ASAP7_75t_R ICGx8DC_ASAP7_75t_R}
}

# The slew at register clock pins aims well under the 60 ps limit at TT,
# because the routed leaves came out 20 ps slower than the tree's estimate.
set clock_sink_slew 40

# Hold repair at FF keeps a margin for what extraction and routing take back.
set hold_margin 20

# routing: gcell capacity kept back on every layer and more on M2, whose
# tracks the cell pins crowd; detailed routing starts only from routes
# within this slack at SS
set route_layer_adjustment 0.25
set route_m2_adjustment 0.40
set route_setup_floor -20

# floorplan check; the specification sets no utilization for the top
set utilization_limit 100
set macro_orientations {R0}
set pin_order_checks {
  {north {link_n0_ link_n1_ link_n2_ link_n3_}}
  {south {link_s0_ link_s1_ link_s2_ link_s3_}}
}
