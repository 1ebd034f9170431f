// Partition with one link register
module reject_part (clk, link_w_rx_data, link_e_tx_data);
  input clk;
  input link_w_rx_data;
  output link_e_tx_data;

  DFFHQNx1_ASAP7_75t_R link_q (.CLK(clk), .D(link_w_rx_data), .QN(link_e_tx_data));
endmodule
