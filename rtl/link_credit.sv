// Transmit credit counter
module link_credit #(
  parameter int START = 4
) (
  input  logic clk,
  input  logic rst_n,
  input  logic credit_in,
  input  logic take,
  output logic available
);

  localparam int COUNT_BITS = $clog2(START + 1);

  logic [COUNT_BITS-1:0] count_q;
  logic                  available_q;
  logic [COUNT_BITS-1:0] next_count;

  // A returned credit and a take in one cycle both count.
  assign next_count = count_q + COUNT_BITS'(credit_in) - COUNT_BITS'(take);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      count_q <= COUNT_BITS'(START);
      available_q <= 1'b1;
    end else begin
      count_q <= next_count;
      available_q <= (next_count != '0);
    end
  end

  assign available = available_q;

endmodule
