// Leading-zero counter
module fp_leading_zeros #(
  parameter int WIDTH = 76,
  parameter int COUNT_BITS = 7
) (
  input  logic [WIDTH-1:0]      value,
  output logic [COUNT_BITS-1:0] count
);

  localparam int PADDED = 1 << COUNT_BITS;

  // Pad with ones below the LSB, so a zero value counts exactly WIDTH.
  logic [PADDED-1:0]     padded;
  logic [PADDED-1:0]     node_zero;
  logic [COUNT_BITS-1:0] node_count [PADDED];

  assign padded = {value, {(PADDED - WIDTH){1'b1}}};

  // Merge pairs of nodes, numbered from the MSB, in place. Node n of a
  // level is written only after nodes 2n and 2n+1 of the level below are
  // read.
  always_comb begin
    for (int n = 0; n < PADDED; n++) begin
      node_zero[n] = ~padded[PADDED-1-n];
      node_count[n] = '0;
    end
    for (int level = 0; level < COUNT_BITS; level++) begin
      for (int n = 0; n < (PADDED >> (level + 1)); n++) begin
        node_count[n] = node_zero[2*n] ? (node_count[2*n+1] | COUNT_BITS'(1 << level))
                                       : node_count[2*n];
        node_zero[n] = node_zero[2*n] & node_zero[2*n+1];
      end
    end
  end

  assign count = node_count[0];

endmodule
