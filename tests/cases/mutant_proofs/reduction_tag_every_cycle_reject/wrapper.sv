// Returned-sum control behind a plain input slice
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

  // Without the top's one-sum-at-a-time rule, a second sum can enter the
  // slice during an action, so the proof must fail.
  logic [33:0] net_in_data;
  logic        net_in_valid;
  logic        net_in_ready;

  skid_slice #(
    .WIDTH(34)
  ) u_red_in_slice (
    .clk      (clk),
    .rst_n    (rst_n),
    .in_valid (red_in_valid),
    .in_ready (red_in_ready),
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
