// Reduction partition
module reduction (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        ring_clk,
  input  logic        ring_rst_n,

  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out,
  input  logic        scan_ring_in,
  output logic        scan_ring_out,

  input  logic [7:0]  ring_in_data,
  input  logic        ring_in_frame,
  output logic [7:0]  ring_out_data,
  output logic        ring_out_frame,

  input  logic [33:0] psum0_data,
  input  logic        psum0_valid,
  output logic        psum0_credit,
  input  logic [33:0] psum1_data,
  input  logic        psum1_valid,
  output logic        psum1_credit,
  input  logic [33:0] psum2_data,
  input  logic        psum2_valid,
  output logic        psum2_credit,
  input  logic [33:0] psum3_data,
  input  logic        psum3_valid,
  output logic        psum3_credit,

  output logic [31:0] bcast_data,
  output logic        bcast_valid,
  input  logic [3:0]  bcast_credit,

  output logic [33:0] net_out_data,
  output logic        net_out_valid,
  input  logic        net_out_ready,

  input  logic [33:0] net_in_data,
  input  logic        net_in_valid,
  output logic        net_in_ready
);

  import lepe_pkg::*;

  // Sums in the tree plus the queue never exceed the queue depth, so the
  // tree never stalls. Six entries keep one sum a cycle with ready high.
  localparam int QUEUE_DEPTH = 6;
  localparam int RESERVE_BITS = $clog2(QUEUE_DEPTH + 1);

  logic [3:0]        psum_valid;
  logic [3:0][33:0]  psum_data;
  logic [3:0]        head_valid;
  logic [3:0][33:0]  head_data;
  logic              pop;
  logic [3:0]        psum_credit_q;
  logic [RESERVE_BITS-1:0] reserved_q;
  logic              sum_valid;
  logic [33:0]       sum_data;
  logic              queue_valid;
  logic              queue_pop;
  logic              command_valid;
  logic [3:0]        command_code;
  logic              action_busy;
  logic [31:0]       numerator;

  assign psum_valid = {psum3_valid, psum2_valid, psum1_valid, psum0_valid};
  assign psum_data = {psum3_data, psum2_data, psum1_data, psum0_data};

  // partial-sum FIFOs
  for (genvar tile = 0; tile < 4; tile++) begin : g_psum
    shift_fifo #(
      .WIDTH(34),
      .DEPTH(PSUM_FIFO_DEPTH)
    ) u_fifo (
      .clk       (clk),
      .rst_n     (rst_n),
      .scan_en   (scan_en),
      .push      (psum_valid[tile]),
      .push_data (psum_data[tile]),
      .pop       (pop),
      .head_valid(head_valid[tile]),
      .head_data (head_data[tile])
    );
  end

  // pop all four heads once the queue can take every sum in flight
  assign pop = (&head_valid) && (reserved_q < RESERVE_BITS'(QUEUE_DEPTH));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      psum_credit_q <= '0;
      reserved_q <= '0;
    end else begin
      psum_credit_q <= {4{pop}};
      reserved_q <= reserved_q + RESERVE_BITS'(pop) - RESERVE_BITS'(queue_pop);
    end
  end

  assign psum0_credit = psum_credit_q[0];
  assign psum1_credit = psum_credit_q[1];
  assign psum2_credit = psum_credit_q[2];
  assign psum3_credit = psum_credit_q[3];

  // sum tree, tagged with tile 0's partial
  sum_tree u_tree (
    .clk      (clk),
    .rst_n    (rst_n),
    .in_valid (pop),
    .in_tag   (head_data[0][33:32]),
    .in_p0    (head_data[0][31:0]),
    .in_p1    (head_data[1][31:0]),
    .in_p2    (head_data[2][31:0]),
    .in_p3    (head_data[3][31:0]),
    .out_valid(sum_valid),
    .out_sum  (sum_data)
  );

  // output queue, its head is the network output register
  assign queue_pop = queue_valid && net_out_ready;

  shift_fifo #(
    .WIDTH(34),
    .DEPTH(QUEUE_DEPTH)
  ) u_queue (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .push      (sum_valid),
    .push_data (sum_data),
    .pop       (queue_pop),
    .head_valid(queue_valid),
    .head_data (net_out_data)
  );

  assign net_out_valid = queue_valid;

  // returned sums and broadcast
  reduction_control u_control (
    .clk            (clk),
    .rst_n          (rst_n),
    .net_in_data    (net_in_data),
    .net_in_valid   (net_in_valid),
    .net_in_ready   (net_in_ready),
    .bcast_data     (bcast_data),
    .bcast_valid    (bcast_valid),
    .bcast_credit   (bcast_credit),
    .clear_numerator(command_valid && (command_code == 4'd1)),
    .action_busy    (action_busy),
    .numerator      (numerator)
  );

  // ring node
  ring_node #(
    .KIND       (NODE_REDUCTION),
    .SNAPSHOTS  (2),
    .HAS_COMMAND(1'b1),
    .HAS_CONTROL(1'b0)
  ) u_ring_node (
    .ring_clk      (ring_clk),
    .ring_rst_n    (ring_rst_n),
    .ring_in_data  (ring_in_data),
    .ring_in_frame (ring_in_frame),
    .ring_out_data (ring_out_data),
    .ring_out_frame(ring_out_frame),
    .clk           (clk),
    .rst_n         (rst_n),
    .snapshot      ({numerator, 31'd0, action_busy}),
    .command_valid (command_valid),
    .command_code  (command_code),
    .control_enable()
  );

  // the layout flow inserts the chains
  assign scan_out = '0;
  assign scan_ring_out = 1'b0;

endmodule
