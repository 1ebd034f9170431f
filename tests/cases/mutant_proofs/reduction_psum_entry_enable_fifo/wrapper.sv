// Partial-sum FIFO as the sum tree reads it
module psum_fifo_masked (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        psum_valid,
  input  logic [33:0] psum_data,
  input  logic        other_heads_ready,

  output logic        head_valid,
  output logic        pop,
  output logic [31:0] popped_partial
);

  // The partial is shown only in a cycle with pop. That the sum tree and
  // queue never show it in other cycles is a separate proof of the tree
  // alone. The tag bits of tiles 1 to 3 are never read.
  logic [33:0] head_data;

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

  assign pop = head_valid && other_heads_ready;
  assign popped_partial = pop ? head_data[31:0] : '0;

endmodule
