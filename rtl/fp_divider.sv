// FP32 divider, radix-2 SRT
module fp_divider (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        in_valid,
  input  logic [31:0] in_a,
  input  logic [31:0] in_b,
  output logic        out_valid,
  output logic [31:0] out_quotient,
  output logic        busy
);

  // cycles from in_valid to out_valid
  localparam int DIVIDER_CYCLES = 11;

  // one cycle to load, nine of three digits each, one to round
  localparam int STEPS_PER_CYCLE = 3;
  localparam int ITERATIONS = DIVIDER_CYCLES - 2;
  localparam int QUOTIENT_BITS = STEPS_PER_CYCLE * ITERATIONS;
  localparam logic [3:0] FINAL_COUNT = 4'(DIVIDER_CYCLES - 1);

  localparam logic [31:0] FP_QNAN = 32'h7FC0_0000;
  localparam logic [30:0] FP_INF_MAGNITUDE = 31'h7F80_0000;

  // classify
  logic a_zero;
  logic b_zero;
  logic a_inf;
  logic b_inf;
  logic a_nan;
  logic b_nan;
  logic special_nan;
  logic special_inf;
  logic special_zero;

  assign a_zero = in_a[30:23] == 8'h00;
  assign b_zero = in_b[30:23] == 8'h00;
  assign a_inf = (in_a[30:23] == 8'hFF) & (in_a[22:0] == 23'd0);
  assign b_inf = (in_b[30:23] == 8'hFF) & (in_b[22:0] == 23'd0);
  assign a_nan = (in_a[30:23] == 8'hFF) & (in_a[22:0] != 23'd0);
  assign b_nan = (in_b[30:23] == 8'hFF) & (in_b[22:0] != 23'd0);
  assign special_nan = a_nan | b_nan | (a_zero & b_zero) | (a_inf & b_inf);
  assign special_inf = ~special_nan & (a_inf | b_zero);
  assign special_zero = ~special_nan & ~special_inf & (a_zero | b_inf);

  // Residual in 28-bit two's complement with 25 fraction bits. The divisor
  // is taken as d/2 in [1/2, 1) and the first residual is a/4, so the
  // quotient bits build a/(2d) in (1/4, 1). The carry vector's bit 1 is
  // always zero, because doubling clears bit 0 of both vectors ahead of
  // each carry-save add, so it has no register.
  logic [22:0] divisor_fraction;
  logic [27:0] divisor;
  logic [27:0] residual_sum;
  logic [27:2] residual_carry;
  logic        residual_carry_in;
  logic [QUOTIENT_BITS-1:0] quotient;
  logic [QUOTIENT_BITS-1:0] quotient_minus;
  logic [9:0]  exponent;
  logic        sign;
  logic        nan;
  logic        inf;
  logic        zero;
  logic [3:0]  count;

  // divisor as d/2
  assign divisor = {3'b000, 1'b1, divisor_fraction, 1'b0};

  // SRT steps
  logic [27:0] step_sum [STEPS_PER_CYCLE+1];
  logic [27:0] step_carry [STEPS_PER_CYCLE+1];
  logic [QUOTIENT_BITS-1:0] step_quotient [STEPS_PER_CYCLE+1];
  logic [QUOTIENT_BITS-1:0] step_quotient_minus [STEPS_PER_CYCLE+1];
  logic [27:0] doubled_sum [STEPS_PER_CYCLE];
  logic [27:0] doubled_carry [STEPS_PER_CYCLE];
  logic [3:0]  estimate [STEPS_PER_CYCLE];
  logic [27:0] addend [STEPS_PER_CYCLE];
  logic        digit_plus [STEPS_PER_CYCLE];
  logic        digit_minus [STEPS_PER_CYCLE];

  // Select the digit from four bits of the doubled residual (estimate in
  // halves): +1 at 0 and above, 0 at -1/2, -1 below. The quotient and the
  // quotient less one are built on the fly.
  always_comb begin
    step_sum[0] = residual_sum;
    step_carry[0] = {residual_carry, 1'b0, residual_carry_in};
    step_quotient[0] = quotient;
    step_quotient_minus[0] = quotient_minus;
    for (int step = 0; step < STEPS_PER_CYCLE; step++) begin
      doubled_sum[step] = {step_sum[step][26:0], 1'b0};
      doubled_carry[step] = {step_carry[step][26:0], 1'b0};
      estimate[step] = doubled_sum[step][27:24] + doubled_carry[step][27:24];
      digit_plus[step] = ~estimate[step][3];
      digit_minus[step] = estimate[step][3] & (estimate[step] != 4'b1111);
      addend[step] = ({28{digit_plus[step]}} & ~divisor) | ({28{digit_minus[step]}} & divisor);
      step_sum[step+1] = doubled_sum[step] ^ doubled_carry[step] ^ addend[step];
      step_carry[step+1] = {((doubled_sum[step][26:0] & doubled_carry[step][26:0])
                           | (doubled_sum[step][26:0] & addend[step][26:0])
                           | (doubled_carry[step][26:0] & addend[step][26:0])), digit_plus[step]};
      if (digit_plus[step]) begin
        step_quotient[step+1] = {step_quotient[step][QUOTIENT_BITS-2:0], 1'b1};
        step_quotient_minus[step+1] = {step_quotient[step][QUOTIENT_BITS-2:0], 1'b0};
      end else if (digit_minus[step]) begin
        step_quotient[step+1] = {step_quotient_minus[step][QUOTIENT_BITS-2:0], 1'b1};
        step_quotient_minus[step+1] = {step_quotient_minus[step][QUOTIENT_BITS-2:0], 1'b0};
      end else begin
        step_quotient[step+1] = {step_quotient[step][QUOTIENT_BITS-2:0], 1'b0};
        step_quotient_minus[step+1] = {step_quotient_minus[step][QUOTIENT_BITS-2:0], 1'b1};
      end
    end
  end

  // state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      divisor_fraction <= '0;
      residual_sum <= '0;
      residual_carry <= '0;
      residual_carry_in <= 1'b0;
      quotient <= '0;
      quotient_minus <= '0;
      exponent <= '0;
      sign <= 1'b0;
      nan <= 1'b0;
      inf <= 1'b0;
      zero <= 1'b0;
      count <= '0;
    end else if (in_valid) begin
      divisor_fraction <= in_b[22:0];
      residual_sum <= {3'b000, 2'b01, in_a[22:0]};
      residual_carry <= '0;
      residual_carry_in <= 1'b0;
      quotient <= '0;
      quotient_minus <= '1;
      exponent <= {2'd0, in_a[30:23]} - {2'd0, in_b[30:23]} + 10'd127;
      sign <= in_a[31] ^ in_b[31];
      nan <= special_nan;
      inf <= special_inf;
      zero <= special_zero;
      count <= 4'd1;
    end else if (count != 4'd0) begin
      if (count != FINAL_COUNT) begin
        residual_sum <= step_sum[STEPS_PER_CYCLE];
        residual_carry <= step_carry[STEPS_PER_CYCLE][27:2];
        residual_carry_in <= step_carry[STEPS_PER_CYCLE][0];
        quotient <= step_quotient[STEPS_PER_CYCLE];
        quotient_minus <= step_quotient_minus[STEPS_PER_CYCLE];
        count <= count + 4'd1;
      end else begin
        count <= 4'd0;
      end
    end
  end

  assign busy = count != 4'd0;

  // A negative final residual means the digits overshot by one.
  logic                     residual_negative;
  logic [QUOTIENT_BITS-1:1] truncated;

  assign residual_negative = 1'((residual_sum + {residual_carry, 1'b0, residual_carry_in}) >> 27);
  assign truncated = residual_negative ? quotient_minus[QUOTIENT_BITS-1:1] : quotient[QUOTIENT_BITS-1:1];

  // Normalize to 24 bits and a round bit. A quotient of two 24-bit
  // significands is never exactly halfway, so the round bit alone decides
  // and the last quotient bit is not needed.
  logic        high;
  logic [22:0] fraction;
  logic        round_bit;
  logic [23:0] rounded;
  logic [9:0]  final_exponent;
  logic        underflow;
  logic        overflow;
  logic [31:0] result;

  assign high = truncated[26];
  assign fraction = high ? truncated[25:3] : truncated[24:2];
  assign round_bit = high ? truncated[2] : truncated[1];
  assign rounded = {1'b0, fraction} + {23'd0, round_bit};
  assign final_exponent = exponent - {9'd0, ~high} + {9'd0, rounded[23]};
  assign underflow = final_exponent[9] | (final_exponent == 10'd0);
  assign overflow = ~final_exponent[9] & (final_exponent >= 10'd255);

  always_comb begin
    if (nan) begin
      result = FP_QNAN;
    end else if (inf) begin
      result = {sign, FP_INF_MAGNITUDE};
    end else if (zero) begin
      result = {sign, 31'd0};
    end else if (overflow) begin
      result = {sign, FP_INF_MAGNITUDE};
    end else if (underflow) begin
      result = {sign, 31'd0};
    end else begin
      result = {sign, final_exponent[7:0], rounded[22:0]};
    end
  end

  // output register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_quotient <= '0;
    end else begin
      out_valid <= count == FINAL_COUNT;
      if (count == FINAL_COUNT) begin
        out_quotient <= result;
      end
    end
  end

endmodule
