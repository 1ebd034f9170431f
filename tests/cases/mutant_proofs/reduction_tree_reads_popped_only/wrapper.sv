// Sum tree and output queue of the reduction partition
module tree_with_queue (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        heads_valid,
  output logic        pop,
  input  logic [1:0]  tag,
  input  logic [31:0] p0,
  input  logic [31:0] p1,
  input  logic [31:0] p2,
  input  logic [31:0] p3,

  output logic        queue_valid,
  output logic [33:0] queue_data,
  input  logic        queue_ready
);

  // The patch zeroes tiles 2 and 3's partials in every cycle without pop.
  // Equality shows that the tree and queue never show those partials.
  localparam int QUEUE_DEPTH = 6;
  localparam int RESERVE_BITS = $clog2(QUEUE_DEPTH + 1);

  logic [RESERVE_BITS-1:0] reserved_q;
  logic                    sum_valid;
  logic [33:0]             sum_data;
  logic                    queue_pop;

  assign pop = heads_valid && (reserved_q < RESERVE_BITS'(QUEUE_DEPTH));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reserved_q <= '0;
    end else begin
      reserved_q <= reserved_q + RESERVE_BITS'(pop) - RESERVE_BITS'(queue_pop);
    end
  end

  sum_tree u_tree (
    .clk      (clk),
    .rst_n    (rst_n),
    .in_valid (pop),
    .in_tag   (tag),
    .in_p0    (p0),
    .in_p1    (p1),
    .in_p2    (p2),
    .in_p3    (p3),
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
