# PE tile settings

set top_module pe_tile
set partitions {}
set top_layer M6

# outline: 1,953 sites by 252 rows, die and core alike
set die_area {0 0 105.462 68.04}
set core_area $die_area

# SRAM row along the south edge: wrapper, master, orientation, lower left
# Every pin edge is placed so that the pins' centers lie on M5 tracks. The
# backs of neighboring pairs stand 0.096 um apart, because the SRAMs' M4
# obstructions need the 0.072 um spacing of wide metal.
set macros {
  omem0 fakeram7_256x32 MY  7.216 0
  omem1 fakeram7_256x32 R0 23.568 0
  cmem0 fakeram_256x64  MY 32.024 0
  cmem1 fakeram_256x64  R0 56.736 0
  omem2 fakeram7_256x32 MY 73.552 0
  omem3 fakeram7_256x32 R0 89.904 0
}
set macro_halo 1.0

# pin channels between the pin edges of each pair
set channels {
  {15.576 23.568}
  {48.744 56.736}
  {81.912 89.904}
}
set macro_top 42.0

# Global placement keeps out of the channels and their mouths, so that the
# channels stay free for hold buffers on the SRAM inputs and the wires that
# leave them. Repair and legalization may still place cells there.
set mouth_depth 4.0
set mouth_margin 2.0

set tap_distance 25

# power grid: layer, width, spacing, pitch, offset
set pdn_straps {
  {M5 0.120 0.072 5.400 2.700}
  {M6 0.288 0.096 5.400 2.700}
}
set pdn_connects {
  {{M1 M2}}
  {{M2 M5}}
  {{M5 M6}}
}
set pdn_macro_grids {
  {sram {fakeram.*} {M4 M5}}
}
set pdn_pin_layer M6

# pins: edge, layer, span along the edge, ports in order
set pin_groups {
  {west  M4 44.0 67.0 {link_w_rx_valid link_w_rx_data link_w_rx_credit
                       link_w_tx_credit link_w_tx_valid link_w_tx_data
                       ring_in_frame ring_in_data}}
  {west  M6  1.0 67.0 {load_in_valid load_in_header load_in_data
                       unload_out_valid unload_out_halted unload_out_data}}
  {north M5  8.0 40.0 {link_n_tx_valid link_n_tx_data link_n_tx_credit
                       link_n_rx_credit link_n_rx_valid link_n_rx_data}}
  {north M5 45.0 59.0 {scan_in rst_n ring_rst_n clk ring_clk scan_en
                       scan_ring_in scan_ring_out scan_out}}
  {north M5 63.0 98.0 {psum_valid psum_data psum_credit
                       bcast_credit bcast_valid bcast_data}}
}

# Each output sits level with the matching input of the next tile.
set pin_mirrors {
  {west east {link_w_rx_ link_e_tx_ link_w_tx_ link_e_rx_ load_in_ load_out_
              unload_out_ unload_in_ ring_in_ ring_out_}}
  {north south {link_n_tx_ link_s_rx_ link_n_rx_ link_s_tx_}}
}
set pin_copies {}

set pin_width {M4 0.024 M5 0.024 M6 0.032}
set pin_depth 0.240

# scan
set scan_chains 8
set scan_head port
set sync_first_stage {*stage1_q*}

# placement
set place_density 0.70

# Control store read data to every SRAM address: the placed slack must be
# 300 ps at least, and repair aims 30 ps further for the clock tree.
set sram_paths {fakeram_256x64 rd_out* {fakeram_256x64 fakeram7_256x32} addr_in*}
set sram_path_reserve 300
set sram_path_repair_margin 30

# clock tree: clock wires estimated on M5
set clock_root_buffer BUFx12_ASAP7_75t_R
set clock_buffers {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R}
set clock_max_skew 20

# The slew at register clock pins aims well under the 60 ps limit at TT,
# because the routed leaves came out 20 ps slower than the tree's estimate.
set clock_sink_slew 40

# Hold repair at FF keeps a margin for what extraction and routing take
# back.
set hold_margin 20

# routing: gcell capacity kept back on every layer and more on M2, whose
# tracks the cell pins crowd; detailed routing starts only from routes
# within this slack at SS
set route_layer_adjustment 0.25
set route_m2_adjustment 0.40
set route_setup_floor -20

# floorplan check
set utilization_limit 55
set macro_orientations {R0 MY}
set pin_order_checks {}
