// Tile 3's partial-sum FIFO with the sum tree and output queue
module psum_fifo_with_tree (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        psum_valid,
  input  logic [33:0] psum_data,
  output logic        psum_credit,

  input  logic        other_heads_valid,
  input  logic [1:0]  tag,
  input  logic [31:0] p0,
  input  logic [31:0] p1,
  input  logic [31:0] p2,

  output logic        head_valid,
  output logic        queue_valid,
  output logic [33:0] queue_data,
  input  logic        queue_ready
);

  // The FIFO of depth 4 here is the only one that the mutant patch changes.
  // The other tiles' FIFOs are cut, and their heads become one free input.
  localparam int QUEUE_DEPTH = 6;
  localparam int RESERVE_BITS = $clog2(QUEUE_DEPTH + 1);

  logic [33:0]             head_data;
  logic                    pop;
  logic                    psum_credit_q;
  logic [RESERVE_BITS-1:0] reserved_q;
  logic                    sum_valid;
  logic [33:0]             sum_data;
  logic                    queue_pop;

  shift_fifo #(
    .WIDTH(34),
    .DEPTH(4)
  ) u_fifo (
    .clk       (clk),
    .rst_n     (rst_n),
    .scan_en   (scan_en),
    .push      (psum_valid),
    .push_data (psum_data),
    .pop       (pop),
    .head_valid(head_valid),
    .head_data (head_data)
  );

  // pop and queue reservation as in the partition
  assign pop = head_valid && other_heads_valid && (reserved_q < RESERVE_BITS'(QUEUE_DEPTH));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      psum_credit_q <= 1'b0;
      reserved_q <= '0;
    end else begin
      psum_credit_q <= pop;
      reserved_q <= reserved_q + RESERVE_BITS'(pop) - RESERVE_BITS'(queue_pop);
    end
  end

  assign psum_credit = psum_credit_q;

  sum_tree u_tree (
    .clk      (clk),
    .rst_n    (rst_n),
    .in_valid (pop),
    .in_tag   (tag),
    .in_p0    (p0),
    .in_p1    (p1),
    .in_p2    (p2),
    .in_p3    (head_data[31:0]),
    .out_valid(sum_valid),
    .out_sum  (sum_data)
  );

  assign queue_pop = queue_valid && queue_ready;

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
    .head_data (queue_data)
  );

endmodule
