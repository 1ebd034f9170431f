# Link between two partitions, shift mode
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 10 [get_clocks clk]
set_input_delay -clock clk -max 400 [get_ports link_w_rx_data]
set_input_delay -clock clk -min 100 [get_ports link_w_rx_data]
set_output_delay -clock clk -max 400 [get_ports link_e_tx_data]
set_output_delay -clock clk -min 0 [get_ports link_e_tx_data]
