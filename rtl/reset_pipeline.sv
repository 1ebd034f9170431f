// Reset pipeline toward one partition
module reset_pipeline #(
  parameter int STAGES = 2
) (
  input  logic clk,
  input  logic reset_in_n,
  output logic reset_out_n
);

  // These registers carry the reset itself, so they have none.
  logic [STAGES-1:0] stage_q;

  always_ff @(posedge clk) begin
    stage_q <= {stage_q[STAGES-2:0], reset_in_n};
  end

  assign reset_out_n = stage_q[STAGES-1];

endmodule
