// FP32 adder
module fp_adder (
  input  logic        clk,
  input  logic        rst_n,
  input  logic [31:0] in_a,
  input  logic [31:0] in_b,
  output logic [31:0] out_sum
);

  localparam logic [31:0] FP_QNAN = 32'h7FC0_0000;
  localparam logic [30:0] FP_INF_MAGNITUDE = 31'h7F80_0000;

  // unpack
  logic a_zero;
  logic b_zero;
  logic a_inf;
  logic b_inf;
  logic a_nan;
  logic b_nan;
  logic [30:0] a_magnitude;
  logic [30:0] b_magnitude;

  assign a_zero = in_a[30:23] == 8'h00;
  assign b_zero = in_b[30:23] == 8'h00;
  assign a_inf = (in_a[30:23] == 8'hFF) & (in_a[22:0] == 23'd0);
  assign b_inf = (in_b[30:23] == 8'hFF) & (in_b[22:0] == 23'd0);
  assign a_nan = (in_a[30:23] == 8'hFF) & (in_a[22:0] != 23'd0);
  assign b_nan = (in_b[30:23] == 8'hFF) & (in_b[22:0] != 23'd0);

  // subnormals read as zero
  assign a_magnitude = a_zero ? 31'd0 : in_a[30:0];
  assign b_magnitude = b_zero ? 31'd0 : in_b[30:0];

  // order by magnitude
  logic        a_larger;
  logic [7:0]  large_exponent;
  logic [7:0]  small_exponent;
  logic [23:0] large_significand;
  logic [23:0] small_significand;
  logic        large_sign;
  logic        effective_subtract;

  assign a_larger = a_magnitude >= b_magnitude;
  assign large_exponent = a_larger ? a_magnitude[30:23] : b_magnitude[30:23];
  assign small_exponent = a_larger ? b_magnitude[30:23] : a_magnitude[30:23];
  assign large_significand = a_larger ? {~a_zero, a_magnitude[22:0]} : {~b_zero, b_magnitude[22:0]};
  assign small_significand = a_larger ? {~b_zero, b_magnitude[22:0]} : {~a_zero, a_magnitude[22:0]};
  assign large_sign = a_larger ? in_a[31] : in_b[31];
  assign effective_subtract = in_a[31] ^ in_b[31];

  // Align the smaller operand below the larger one's guard and round bits.
  // Bits shifted past the round bit only set the sticky bit 0. That keeps
  // the rounding exact, because a subtraction with such a shift loses at
  // most one leading bit.
  logic [7:0]  exponent_difference;
  logic [4:0]  align_shift;
  logic [49:0] small_shifted;
  logic [26:0] large_window;
  logic [26:0] small_window;
  logic [27:0] sum;

  assign exponent_difference = large_exponent - small_exponent;
  assign align_shift = (exponent_difference > 8'd26) ? 5'd26 : exponent_difference[4:0];
  assign small_shifted = {small_significand, 26'd0} >> align_shift;
  assign large_window = {large_significand, 3'd0};
  assign small_window = {small_shifted[49:24], |small_shifted[23:0]};
  assign sum = effective_subtract ? {1'b0, large_window} - {1'b0, small_window}
                                  : {1'b0, large_window} + {1'b0, small_window};

  // special results
  logic result_nan;
  logic result_inf;
  logic inf_sign;

  assign result_nan = a_nan | b_nan | (a_inf & b_inf & effective_subtract);
  assign result_inf = a_inf | b_inf;
  assign inf_sign = a_inf ? in_a[31] : in_b[31];

  // stage registers
  logic [27:0] sum_q;
  logic [7:0]  exponent_q;
  logic        sign_q;
  logic        zero_sign_q;
  logic        nan_q;
  logic        inf_q;
  logic        inf_sign_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      sum_q <= '0;
      exponent_q <= '0;
      sign_q <= 1'b0;
      zero_sign_q <= 1'b0;
      nan_q <= 1'b0;
      inf_q <= 1'b0;
      inf_sign_q <= 1'b0;
    end else begin
      sum_q <= sum;
      exponent_q <= large_exponent;
      sign_q <= large_sign;
      zero_sign_q <= in_a[31] & in_b[31];
      nan_q <= result_nan;
      inf_q <= result_inf;
      inf_sign_q <= inf_sign;
    end
  end

  // normalize
  logic [4:0]  leading_zeros;
  logic [26:0] normalized;
  logic        sum_zero;

  fp_leading_zeros #(
    .WIDTH     (28),
    .COUNT_BITS(5)
  ) u_leading_zeros (
    .value(sum_q),
    .count(leading_zeros)
  );

  assign normalized = 27'(sum_q << leading_zeros);
  assign sum_zero = leading_zeros == 5'd28;

  // Round to nearest even. The hidden bit sits at bit 27 after the shift,
  // and a carry out of the fraction only moves the exponent.
  logic        round_up;
  logic [23:0] rounded;
  logic [9:0]  final_exponent;
  logic        underflow;
  logic        overflow;
  logic [31:0] result;

  assign round_up = normalized[3] & ((|normalized[2:0]) | normalized[4]);
  assign rounded = {1'b0, normalized[26:4]} + {23'd0, round_up};
  assign final_exponent = {2'd0, exponent_q} + 10'd1 - {5'd0, leading_zeros} + {9'd0, rounded[23]};
  assign underflow = final_exponent[9] | (final_exponent == 10'd0);
  assign overflow = ~final_exponent[9] & (final_exponent >= 10'd255);

  always_comb begin
    if (nan_q) begin
      result = FP_QNAN;
    end else if (inf_q) begin
      result = {inf_sign_q, FP_INF_MAGNITUDE};
    end else if (sum_zero) begin
      result = {zero_sign_q, 31'd0};
    end else if (overflow) begin
      result = {sign_q, FP_INF_MAGNITUDE};
    end else if (underflow) begin
      result = {sign_q, 31'd0};
    end else begin
      result = {sign_q, final_exponent[7:0], rounded[22:0]};
    end
  end

  // output register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_sum <= '0;
    end else begin
      out_sum <= result;
    end
  end

endmodule
