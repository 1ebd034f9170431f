// Tile write-back with its partial sums into the reduction's FIFO
module writeback_with_psum_fifo (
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
  output logic [3:0][33:0] link_tx_data,
  output logic psum_valid,
  output logic sign_flag,
  output logic fmas_pending,
  output logic pipeline_empty,
  output logic divide_wait,
  output logic divide_running,
  input  logic             pop,
  output logic             head_valid,
  output logic [33:0]      head_data
);

  logic [33:0] psum_data_tile;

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
    .link_tx_data   (link_tx_data),
    .psum_valid     (psum_valid),
    .psum_data      (psum_data_tile),
    .sign_flag      (sign_flag),
    .fmas_pending   (fmas_pending),
    .pipeline_empty (pipeline_empty),
    .divide_wait    (divide_wait),
    .divide_running (divide_running)
  );

  shift_fifo #(
    .WIDTH(34),
    .DEPTH(4)
  ) u_fifo (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .push      (psum_valid),
    .push_data (psum_data_tile),
    .pop       (pop),
    .head_valid(head_valid),
    .head_data (head_data)
  );

endmodule
