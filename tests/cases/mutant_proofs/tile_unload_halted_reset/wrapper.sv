// Load and unload engine behind tile 0's unload node
module engine_with_chain (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic [127:0] dma_in_tdata,
  input  logic         dma_in_tvalid,
  output logic         dma_in_tready,
  input  logic         dma_in_tlast,
  output logic [127:0] dma_out_tdata,
  output logic         dma_out_tvalid,
  input  logic         dma_out_tready,
  output logic         dma_out_tlast,

  output logic         load_valid,
  output logic         load_header,
  output logic [127:0] load_data,

  input  logic [3:0]   unload_in_valid,
  input  logic [127:0] unload_in_data,
  input  logic [3:0]   unload_in_halted,
  input  logic         insert_valid,
  input  logic [31:0]  insert_word,
  input  logic         tile_halted,
  output logic [3:0]   chain_valid,

  output logic [3:0]   halted,
  output logic         busy,
  output logic [3:0]   command
);

  logic         engine_rst_n;
  logic [127:0] chain_data;
  logic [3:0]   chain_halted;

  // The engine and tile 0 take their resets from equal pipelines of the top.
  reset_pipeline u_reset (
    .clk        (clk),
    .reset_in_n (rst_n),
    .reset_out_n(engine_rst_n)
  );

  unload_node u_unload (
    .clk              (clk),
    .rst_n            (engine_rst_n),
    .scan_en          (scan_en),
    .unload_in_valid  (unload_in_valid),
    .unload_in_data   (unload_in_data),
    .unload_in_halted (unload_in_halted),
    .unload_out_valid (chain_valid),
    .unload_out_data  (chain_data),
    .unload_out_halted(chain_halted),
    .insert_valid     (insert_valid),
    .insert_word      (insert_word),
    .halted           (tile_halted)
  );

  dma_engine #(
    .READ_LATENCY(3)
  ) u_dma_engine (
    .clk           (clk),
    .rst_n         (engine_rst_n),
    .scan_en       (scan_en),
    .dma_in_tdata  (dma_in_tdata),
    .dma_in_tvalid (dma_in_tvalid),
    .dma_in_tready (dma_in_tready),
    .dma_in_tlast  (dma_in_tlast),
    .dma_out_tdata (dma_out_tdata),
    .dma_out_tvalid(dma_out_tvalid),
    .dma_out_tready(dma_out_tready),
    .dma_out_tlast (dma_out_tlast),
    .load_valid    (load_valid),
    .load_header   (load_header),
    .load_data     (load_data),
    .unload_data   (chain_data),
    .unload_halted (chain_halted),
    .halted        (halted),
    .busy          (busy),
    .command       (command)
  );

endmodule
