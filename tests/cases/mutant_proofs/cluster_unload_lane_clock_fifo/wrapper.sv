// Unload FIFO and output slice with the engine's controls as registers
module unload_fifo_with_slice (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         unload_request,
  input  logic         wait_request,
  input  logic         last_request,
  input  logic [3:0]   running,
  input  logic [127:0] unload_data,

  output logic         room,
  output logic         lanes_pending,
  output logic         fifo_empty,

  output logic [127:0] dma_out_tdata,
  output logic         dma_out_tvalid,
  input  logic         dma_out_tready,
  output logic         dma_out_tlast
);

  // In the engine, issue, reply and their operands come from registers, and
  // the chain data from the unload node's register, so every value that the
  // inverted lane clock samples in mid-cycle is held here in a register. The
  // engine's state machine is cut: any request sequence is allowed, with
  // issue and reply never together and both gated by room as in the engine.
  logic         engine_rst_n;
  logic         unload_request_q;
  logic         wait_request_q;
  logic         last_request_q;
  logic [3:0]   running_q;
  logic [127:0] chain_data_q;
  logic         issue;
  logic         reply;
  logic         fifo_valid;
  logic         fifo_ready;
  logic [128:0] fifo_data;

  reset_pipeline u_reset (
    .clk        (clk),
    .reset_in_n (rst_n),
    .reset_out_n(engine_rst_n)
  );

  always_ff @(posedge clk) begin
    if (!engine_rst_n) begin
      unload_request_q <= 1'b0;
      wait_request_q <= 1'b0;
      last_request_q <= 1'b0;
      running_q <= '0;
      chain_data_q <= '0;
    end else begin
      unload_request_q <= unload_request;
      wait_request_q <= wait_request && !unload_request;
      last_request_q <= last_request;
      running_q <= running;
      chain_data_q <= unload_data;
    end
  end

  assign issue = unload_request_q && room;
  assign reply = wait_request_q && room && !lanes_pending;

  unload_fifo #(
    .READ_LATENCY(3)
  ) u_unload_fifo (
    .clk          (clk),
    .rst_n        (engine_rst_n),
    .scan_en      (scan_en),
    .issue        (issue),
    .issue_last   (last_request_q),
    .room         (room),
    .lanes_pending(lanes_pending),
    .empty        (fifo_empty),
    .reply        (reply),
    .reply_halted (~running_q),
    .chain_data   (chain_data_q),
    .out_valid    (fifo_valid),
    .out_ready    (fifo_ready),
    .out_data     (fifo_data)
  );

  skid_slice #(
    .WIDTH(129)
  ) u_out_slice (
    .clk      (clk),
    .rst_n    (engine_rst_n),
    .in_valid (fifo_valid),
    .in_ready (fifo_ready),
    .in_data  (fifo_data),
    .out_valid(dma_out_tvalid),
    .out_ready(dma_out_tready),
    .out_data ({dma_out_tlast, dma_out_tdata})
  );

endmodule
