// Returned-sum control behind the top's input slice
module returned_sum_path (
  input  logic        clk,
  input  logic        rst_n,

  input  logic [33:0] red_in_data,
  input  logic        red_in_valid,
  output logic        red_in_ready,

  output logic [31:0] bcast_data,
  output logic        bcast_valid,
  input  logic [3:0]  bcast_credit,

  input  logic        clear_numerator,
  output logic        action_busy,
  output logic [31:0] numerator
);

  // The top and the partition take their resets from equal pipelines, so
  // both get rst_n here. The ring command that clears N is a free input.
  logic        red_slice_ready;
  logic        red_accept;
  logic        red_pending_q;
  logic        red_passed_q;
  logic [33:0] net_in_data;
  logic        net_in_valid;
  logic        net_in_ready;

  // one returned sum at a time, as in the top
  assign red_in_ready = red_slice_ready && !red_pending_q;
  assign red_accept = red_in_valid && red_in_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      red_pending_q <= 1'b0;
      red_passed_q <= 1'b0;
    end else if (red_accept) begin
      red_pending_q <= 1'b1;
      red_passed_q <= 1'b0;
    end else if (net_in_valid && net_in_ready) begin
      red_passed_q <= 1'b1;
    end else if (red_passed_q && net_in_ready) begin
      red_pending_q <= 1'b0;
      red_passed_q <= 1'b0;
    end
  end

  skid_slice #(
    .WIDTH(34)
  ) u_red_in_slice (
    .clk      (clk),
    .rst_n    (rst_n),
    .in_valid (red_in_valid && !red_pending_q),
    .in_ready (red_slice_ready),
    .in_data  (red_in_data),
    .out_valid(net_in_valid),
    .out_ready(net_in_ready),
    .out_data (net_in_data)
  );

  reduction_control u_control (
    .clk            (clk),
    .rst_n          (rst_n),
    .net_in_data    (net_in_data),
    .net_in_valid   (net_in_valid),
    .net_in_ready   (net_in_ready),
    .bcast_data     (bcast_data),
    .bcast_valid    (bcast_valid),
    .bcast_credit   (bcast_credit),
    .clear_numerator(clear_numerator),
    .action_busy    (action_busy),
    .numerator      (numerator)
  );

endmodule
