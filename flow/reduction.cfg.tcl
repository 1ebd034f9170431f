# Reduction partition settings

set top_module reduction
set partitions {}
set top_layer M6

# outline: 580 sites by 252 rows, die and core alike
set die_area {0 0 31.32 68.04}
set core_area $die_area

set macros {}
set macro_halo 1.0
set channels {}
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
set pdn_macro_grids {}
set pdn_pin_layer M6

# pins: edge, layer, span along the edge, ports in order
set pin_groups {
  {north M5  0.6 19.8 {psum0_valid psum0_data psum0_credit psum1_valid psum1_data psum1_credit
                       psum2_valid psum2_data psum2_credit psum3_valid psum3_data psum3_credit}}
  {north M5 20.4 26.0 {bcast_credit bcast_valid bcast_data}}
  {north M5 26.6 30.7 {scan_in rst_n ring_rst_n clk ring_clk scan_en
                       scan_ring_in scan_ring_out scan_out}}
  {south M5  1.0 30.3 {net_out_valid net_out_data net_out_ready
                       net_in_ready net_in_valid net_in_data}}
}

# The ring enters level with tile 3's ring output and leaves at that height.
set pin_copies {
  {pe_tile west ring_in_ ring_in_ west 0}
}
set pin_mirrors {
  {west east {ring_in_ ring_out_}}
}
# The partition's origin lies on the top's M5 tracks, so its M5 pins are
# single tracks.
set pin_width {M4 0.024 M5 0.024 M6 0.032}
set pin_depth 0.240

# scan
set scan_chains 8
set scan_head port
set sync_first_stage {*stage1_q*}

# placement
set place_density 0.70
set sram_paths {}

# clock tree: clock wires estimated on M5
set clock_root_buffer BUFx12_ASAP7_75t_R
set clock_buffers {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R}
set clock_max_skew 20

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

# floorplan check
set utilization_limit 58
set macro_orientations {R0}
set pin_order_checks {}
