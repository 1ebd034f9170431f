// FP32 reference functions for the top-level smoke tests
package fp32_ref_pkg;

  // binary32 to real, subnormals read as zero
  function automatic real to_real(input logic [31:0] word);
    logic [63:0] bits;
    if (word[30:23] == 8'h00) begin
      bits = {word[31], 63'd0};
    end else begin
      bits = {word[31], 11'(int'(word[30:23]) - 127 + 1023), word[22:0], 29'd0};
    end
    return $bitstoreal(bits);
  endfunction

  // Round a real to binary32, nearest even, then flush or saturate by range.
  // A single operation done in double and rounded here is rounded correctly.
  function automatic logic [31:0] to_fp32(input real value);
    logic [63:0] bits;
    logic [24:0] significand;
    logic [28:0] rest;
    int          exponent;
    bits = $realtobits(value);
    if (bits[62:52] == 11'd0) begin
      return {bits[63], 31'd0};
    end
    exponent = int'(bits[62:52]) - 1023;
    significand = {2'b01, bits[51:29]};
    rest = bits[28:0];
    if ((rest > 29'h1000_0000) || ((rest == 29'h1000_0000) && significand[0])) begin
      significand = significand + 25'd1;
    end
    if (significand[24]) begin
      significand = significand >> 1;
      exponent = exponent + 1;
    end
    if (exponent < -126) begin
      return {bits[63], 31'd0};
    end
    if (exponent > 127) begin
      return {bits[63], 8'hFF, 23'd0};
    end
    return {bits[63], 8'(exponent + 127), significand[22:0]};
  endfunction

  function automatic logic [31:0] add(input logic [31:0] a, input logic [31:0] b);
    return to_fp32(to_real(a) + to_real(b));
  endfunction

  function automatic logic [31:0] divide(input logic [31:0] a, input logic [31:0] b);
    if (b[30:23] == 8'h00) begin
      return (a[30:23] == 8'h00) ? 32'h7FC0_0000 : {a[31] ^ b[31], 8'hFF, 23'd0};
    end
    return to_fp32(to_real(a) / to_real(b));
  endfunction

endpackage
