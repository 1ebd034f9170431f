// Four-input FP32 sum tree
module sum_tree (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        in_valid,
  input  logic [1:0]  in_tag,
  input  logic [31:0] in_p0,
  input  logic [31:0] in_p1,
  input  logic [31:0] in_p2,
  input  logic [31:0] in_p3,
  output logic        out_valid,
  output logic [33:0] out_sum
);

  localparam int STAGES = 4;

  logic [31:0]             low_sum;
  logic [31:0]             high_sum;
  logic [31:0]             total_sum;
  logic [STAGES-1:0]       valid_q;
  logic [STAGES-1:0][1:0]  tag_q;

  // (p0 + p1) and (p2 + p3)
  fp_adder u_low_adder (
    .clk    (clk),
    .rst_n  (rst_n),
    .in_a   (in_p0),
    .in_b   (in_p1),
    .out_sum(low_sum)
  );

  fp_adder u_high_adder (
    .clk    (clk),
    .rst_n  (rst_n),
    .in_a   (in_p2),
    .in_b   (in_p3),
    .out_sum(high_sum)
  );

  // then the two halves
  fp_adder u_final_adder (
    .clk    (clk),
    .rst_n  (rst_n),
    .in_a   (low_sum),
    .in_b   (high_sum),
    .out_sum(total_sum)
  );

  // valid and tag alongside the adders
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= '0;
      tag_q <= '0;
    end else begin
      valid_q <= {valid_q[STAGES-2:0], in_valid};
      tag_q <= {tag_q[STAGES-2:0], in_tag};
    end
  end

  assign out_valid = valid_q[STAGES-1];
  assign out_sum = {tag_q[STAGES-1], total_sum};

endmodule
