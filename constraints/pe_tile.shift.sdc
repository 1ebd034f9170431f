# PE tile, scan shift mode

# Clocks
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 30 [get_clocks {clk ring_clk}]
set_clock_uncertainty -hold 10 [get_clocks {clk ring_clk}]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# SRAMs
# The SRAMs have a typical view only, so their arcs take 10% each way and
# their setup and hold checks grow by 10%.
set sram_cells [get_lib_cells {*/fakeram_256x64 */fakeram7_256x32}]
set_timing_derate -early -cell_delay 0.90 $sram_cells
set_timing_derate -late -cell_delay 1.10 $sram_cells
set_timing_derate -early -cell_check 1.10 $sram_cells
set_timing_derate -late -cell_check 1.10 $sram_cells

# Drive and load
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

# Budgets from the mean clock arrival
source /opt/signoff/sdc.tcl
set core_edge [at_mean_arrival clk]
set ring_edge [at_mean_arrival ring_clk]

# Neighbor links, load and unload chains
set chain_inputs [get_ports -filter "direction == input" {link_* load_* unload_*}]
set chain_outputs [get_ports -filter "direction == output" {link_* load_* unload_*}]
set_input_delay {*}$core_edge -max 6000 $chain_inputs
set_input_delay {*}$core_edge -min 0 $chain_inputs
set_output_delay {*}$core_edge -max 6000 $chain_outputs
set_output_delay {*}$core_edge -min 0 $chain_outputs

# Partial sums, broadcast and core scan chains
set band_inputs [get_ports -filter "direction == input" {psum_* bcast_* scan_in*}]
set band_outputs [get_ports -filter "direction == output" {psum_* bcast_* scan_out*}]
set_input_delay {*}$core_edge -max 6000 $band_inputs
set_input_delay {*}$core_edge -min 0 $band_inputs
set_output_delay {*}$core_edge -max 6000 $band_outputs
set_output_delay {*}$core_edge -min 0 $band_outputs

# Core reset
set_input_delay {*}$core_edge -max 6000 [get_ports rst_n]
set_input_delay {*}$core_edge -min 0 [get_ports rst_n]

# Scan enable
# scan_en switches the chains between shift and capture. It has the shift
# budget of every port against each clock that it reaches: clk at the core
# registers and clock gates, ring_clk at the ring registers.
set_input_delay {*}$core_edge -max 6000 [get_ports scan_en]
set_input_delay {*}$core_edge -min 0 [get_ports scan_en]
set_input_delay {*}$ring_edge -max 6000 -add_delay [get_ports scan_en]
set_input_delay {*}$ring_edge -min 0 -add_delay [get_ports scan_en]

# Configuration ring, its reset and its scan chain
set ring_inputs [get_ports {ring_in_* ring_rst_n scan_ring_in}]
set ring_outputs [get_ports {ring_out_* scan_ring_out}]
set_input_delay {*}$ring_edge -max 6000 $ring_inputs
set_input_delay {*}$ring_edge -min 0 $ring_inputs
set_output_delay {*}$ring_edge -max 6000 $ring_outputs
set_output_delay {*}$ring_edge -min 0 $ring_outputs

# Ring and core crossings
# clk and ring_clk are asynchronous in shift too. The functional crossings keep
# their one-period bound here, so both modes lay them out alike, and have no
# hold check.
set_max_delay 1111 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_max_delay 1111 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]

# scan_en reaches registers of both clocks, which are asynchronous in this
# mode too, so each of its two budgets meets the other clock's registers as a
# crossing. Its setup paths therefore keep a bound of one shift period from
# the edge that each budget counts from, clock latency aside, at the
# registers of both clocks, which before scan insertion are only clock gates.
# Hold is checked against each clock as at any port.
set_max_delay 10000 -ignore_clock_latency -from [get_ports scan_en]
