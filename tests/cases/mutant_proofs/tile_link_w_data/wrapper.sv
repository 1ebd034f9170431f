// Tile write-back with its west link through the top's boundary register
module writeback_with_boundary (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic r_valid,
  input  logic r_divide,
  input  logic r_fmas,
  input  logic r_write_omem,
  input  logic [9:0] r_address,
  input  logic [3:0] r_link,
  input  logic r_psum,
  input  logic [1:0] r_tag,
  input  logic [31:0] result,
  output logic result_write,
  output logic [9:0] result_address,
  output logic [3:0] link_tx_valid,
  output logic [2:0][33:0] link_tx_data_other,
  output logic psum_valid,
  output logic [33:0] psum_data,
  output logic sign_flag,
  output logic fmas_pending,
  output logic pipeline_empty,
  output logic divide_wait,
  output logic divide_running,
  input  logic             port_tx_credit,
  input  logic [33:0]      port_rx_data,
  input  logic             port_rx_valid,
  input  logic             tile_rx_credit,
  output logic [33:0]      port_tx_data,
  output logic             port_tx_valid,
  output logic             port_rx_credit,
  output logic             tile_tx_credit,
  output logic [33:0]      tile_rx_data,
  output logic             tile_rx_valid
);

  logic [3:0][33:0] link_tx_data_all;

  tile_writeback u_writeback (
    .clk            (clk),
    .rst_n          (rst_n),
    .scan_en        (scan_en),
    .r_valid        (r_valid),
    .r_divide       (r_divide),
    .r_fmas         (r_fmas),
    .r_write_omem   (r_write_omem),
    .r_address      (r_address),
    .r_link         (r_link),
    .r_psum         (r_psum),
    .r_tag          (r_tag),
    .result         (result),
    .result_write   (result_write),
    .result_address (result_address),
    .link_tx_valid  (link_tx_valid),
    .link_tx_data   (link_tx_data_all),
    .psum_valid     (psum_valid),
    .psum_data      (psum_data),
    .sign_flag      (sign_flag),
    .fmas_pending   (fmas_pending),
    .pipeline_empty (pipeline_empty),
    .divide_wait    (divide_wait),
    .divide_running (divide_running)
  );

  assign link_tx_data_other = link_tx_data_all[3:1];

  boundary_link u_link_w (
    .clk           (clk),
    .rst_n         (rst_n),
    .scan_en       (scan_en),
    .port_tx_data  (port_tx_data),
    .port_tx_valid (port_tx_valid),
    .port_tx_credit(port_tx_credit),
    .port_rx_data  (port_rx_data),
    .port_rx_valid (port_rx_valid),
    .port_rx_credit(port_rx_credit),
    .tile_tx_data  (link_tx_data_all[0]),
    .tile_tx_valid (link_tx_valid[0]),
    .tile_tx_credit(tile_tx_credit),
    .tile_rx_data  (tile_rx_data),
    .tile_rx_valid (tile_rx_valid),
    .tile_rx_credit(tile_rx_credit)
  );

endmodule
