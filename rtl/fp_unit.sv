// FP32 multiply-add unit
module fp_unit (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        in_valid,
  input  logic        in_divide,
  input  logic        in_negate_product,
  input  logic        in_negate_addend,
  input  logic [31:0] in_a,
  input  logic [31:0] in_b,
  input  logic [31:0] in_c,
  output logic        out_valid,
  output logic [31:0] out_result,
  output logic        out_quotient,
  output logic        busy
);

  localparam logic [31:0] FP_ZERO = 32'h0000_0000;
  localparam logic [31:0] FP_ONE = 32'h3F80_0000;
  localparam logic [31:0] FP_INF = 32'h7F80_0000;
  localparam logic [31:0] FP_QNAN = 32'h7FC0_0000;

  // Booth rows carry an inverted sign bit. This constant takes back the
  // 2^25 added to every row, modulo 2^48.
  localparam logic [47:0] BOOTH_BIAS = 48'h5555_5600_0000;

  // divide schedule, in cycles after the DIV is accepted
  localparam logic [4:0] DIVIDE_FIRST_STEP = 5'd2;
  localparam logic [4:0] DIVIDE_STEP_SPACING = 5'd4;
  localparam logic [4:0] DIVIDE_BUSY_LAST = 5'd24;
  localparam logic [4:0] DIVIDE_LAST = 5'd26;
  localparam int DIVIDE_STEPS = 7;

  // operand registers
  logic        x1_valid;
  logic        x1_divide;
  logic        x1_negate_product;
  logic        x1_negate_addend;
  logic [31:0] x1_a;
  logic [31:0] x1_b;
  logic [31:0] x1_c;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      x1_valid <= 1'b0;
      x1_divide <= 1'b0;
      x1_negate_product <= 1'b0;
      x1_negate_addend <= 1'b0;
      x1_a <= '0;
      x1_b <= '0;
      x1_c <= '0;
    end else begin
      x1_valid <= in_valid;
      if (in_valid) begin
        x1_divide <= in_divide;
        x1_negate_product <= in_negate_product;
        x1_negate_addend <= in_negate_addend;
        x1_a <= in_a;
        x1_b <= in_b;
        x1_c <= in_c;
      end
    end
  end

  // divide sequencer
  logic        divide_start;
  logic [4:0]  divide_count;
  logic [4:0]  divide_count_next;
  logic [6:0]  next_step;
  logic [22:0] divide_dividend;
  logic [22:0] divide_divisor;
  logic [31:0] divide_x;
  logic [31:0] divide_q0;
  logic [8:0]  divide_exponent;
  logic        divide_sign;
  logic        divide_special;
  logic        divide_special_nan;
  logic        divide_special_inf;
  logic [6:0]  seed_fraction;

  assign divide_start = in_valid & in_divide;

  // count cycles from the DIV
  always_comb begin
    divide_count_next = divide_count;
    if (divide_start) begin
      divide_count_next = 5'd1;
    end else if (divide_count == DIVIDE_LAST) begin
      divide_count_next = 5'd0;
    end else if (divide_count != 5'd0) begin
      divide_count_next = divide_count + 5'd1;
    end
  end

  always_comb begin
    for (int step = 0; step < DIVIDE_STEPS; step++) begin
      next_step[step] = divide_count_next == DIVIDE_FIRST_STEP + 5'(step) * DIVIDE_STEP_SPACING;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      divide_count <= '0;
      busy <= 1'b0;
    end else begin
      divide_count <= divide_count_next;
      busy <= (divide_count_next != 5'd0) & (divide_count_next <= DIVIDE_BUSY_LAST);
    end
  end

  // classify the DIV operands
  logic divide_a_zero;
  logic divide_a_inf;
  logic divide_a_nan;
  logic divide_b_zero;
  logic divide_b_inf;
  logic divide_b_nan;
  logic divide_nan;
  logic divide_inf;

  assign divide_a_zero = x1_a[30:23] == 8'h00;
  assign divide_a_inf = (x1_a[30:23] == 8'hFF) & (x1_a[22:0] == 23'd0);
  assign divide_a_nan = (x1_a[30:23] == 8'hFF) & (x1_a[22:0] != 23'd0);
  assign divide_b_zero = x1_b[30:23] == 8'h00;
  assign divide_b_inf = (x1_b[30:23] == 8'hFF) & (x1_b[22:0] == 23'd0);
  assign divide_b_nan = (x1_b[30:23] == 8'hFF) & (x1_b[22:0] != 23'd0);
  assign divide_nan = divide_a_nan | divide_b_nan | (divide_a_zero & divide_b_zero) | (divide_a_inf & divide_b_inf);
  assign divide_inf = divide_a_inf | divide_b_zero;

  fp_recip_seed u_seed (
    .index        (x1_b[22:16]),
    .seed_fraction(seed_fraction)
  );

  // Capture the operands one cycle after the DIV, then x1, x2 and q0 from
  // W in the cycles they appear there (10, 18 and 22).
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      divide_dividend <= '0;
      divide_divisor <= '0;
      divide_x <= '0;
      divide_q0 <= '0;
      divide_exponent <= '0;
      divide_sign <= 1'b0;
      divide_special <= 1'b0;
      divide_special_nan <= 1'b0;
      divide_special_inf <= 1'b0;
    end else begin
      if (divide_count == 5'd1) begin
        divide_dividend <= x1_a[22:0];
        divide_divisor <= x1_b[22:0];
        divide_x <= {1'b0, 8'd126, seed_fraction, 16'd0};
        divide_exponent <= {1'b0, x1_a[30:23]} - {1'b0, x1_b[30:23]};
        divide_sign <= x1_a[31] ^ x1_b[31];
        divide_special <= divide_nan | divide_inf | divide_a_zero | divide_b_inf;
        divide_special_nan <= divide_nan;
        divide_special_inf <= ~divide_nan & divide_inf;
      end
      if (divide_count == 5'd10 || divide_count == 5'd18) begin
        divide_x <= out_result;
      end
      if (divide_count == 5'd22) begin
        divide_q0 <= out_result;
      end
    end
  end

  // X1: operand select, partial products, addend alignment
  //
  // Divide steps, all with the multiply-add's own rounding:
  //   0  e0 = -d * x0 + 1      4  q0 = a * x2 + 0
  //   1  x1 = x0 * e0 + x0     5  r  = -d * q0 + a
  //   2  e1 = -d * x1 + 1      6  q  = r * x2 + q0, scaled by 2^e
  //   3  x2 = x1 * e1 + x1
  // Step 6 of a special case multiplies the special word by 1.0 instead.
  // The selects are registered one-hot, to keep the operand mux to one
  // level of and-or in front of the multiplier.
  logic        select_operands;
  logic        select_a_divisor;
  logic        select_a_x;
  logic        select_a_dividend;
  logic        select_a_result;
  logic        select_special;
  logic        select_b_x;
  logic        select_b_result;
  logic        select_c_one;
  logic        select_c_x;
  logic        select_c_dividend;
  logic        select_c_q0;
  logic        step_negate_product;
  logic        step_negate_addend;
  logic        step_final;
  logic [8:0]  step_offset;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      select_operands <= 1'b1;
      select_a_divisor <= 1'b0;
      select_a_x <= 1'b0;
      select_a_dividend <= 1'b0;
      select_a_result <= 1'b0;
      select_special <= 1'b0;
      select_b_x <= 1'b0;
      select_b_result <= 1'b0;
      select_c_one <= 1'b0;
      select_c_x <= 1'b0;
      select_c_dividend <= 1'b0;
      select_c_q0 <= 1'b0;
      step_negate_product <= 1'b0;
      step_negate_addend <= 1'b0;
      step_final <= 1'b0;
      step_offset <= '0;
    end else begin
      select_operands <= next_step == 7'd0;
      select_a_divisor <= next_step[0] | next_step[2] | next_step[5];
      select_a_x <= next_step[1] | next_step[3];
      select_a_dividend <= next_step[4];
      select_a_result <= next_step[6] & ~divide_special;
      select_special <= next_step[6] & divide_special;
      select_b_x <= next_step[0] | (next_step[6] & ~divide_special);
      select_b_result <= |next_step[5:1];
      select_c_one <= next_step[0] | next_step[2];
      select_c_x <= next_step[1] | next_step[3];
      select_c_dividend <= next_step[5];
      select_c_q0 <= next_step[6] & ~divide_special;
      step_negate_product <= next_step[0] | next_step[2] | next_step[5] | (next_step[6] & divide_sign);
      step_negate_addend <= next_step[6] & divide_sign;
      step_final <= next_step[6];
      step_offset <= (next_step[6] & ~divide_special) ? divide_exponent : 9'd0;
    end
  end

  // select the multiply-add operands
  logic [31:0] operand_a;
  logic [31:0] operand_b;
  logic [31:0] operand_c;
  logic        negate_product;
  logic        negate_addend;
  logic        x1_active;
  logic [31:0] dividend_word;
  logic [31:0] divisor_word;
  logic [31:0] special_word;

  // significands in [1, 2), and the special quotient before its sign
  assign dividend_word = {1'b0, 8'd127, divide_dividend};
  assign divisor_word = {1'b0, 8'd127, divide_divisor};
  assign special_word = divide_special_nan ? FP_QNAN
                      : divide_special_inf ? FP_INF
                      : FP_ZERO;

  assign operand_a = ({32{select_operands}} & x1_a)
               | ({32{select_a_divisor}} & divisor_word)
               | ({32{select_a_x}} & divide_x)
               | ({32{select_a_dividend}} & dividend_word)
               | ({32{select_a_result}} & out_result)
               | ({32{select_special}} & special_word);
  assign operand_b = ({32{select_operands}} & x1_b)
               | ({32{select_b_x}} & divide_x)
               | ({32{select_b_result}} & out_result)
               | ({32{select_special}} & FP_ONE);
  assign operand_c = ({32{select_operands}} & x1_c)
               | ({32{select_c_one}} & FP_ONE)
               | ({32{select_c_x}} & divide_x)
               | ({32{select_c_dividend}} & dividend_word)
               | ({32{select_c_q0}} & divide_q0);
  assign negate_product = (select_operands & x1_negate_product) | step_negate_product;
  assign negate_addend = (select_operands & x1_negate_addend) | step_negate_addend;
  assign x1_active = (x1_valid & ~x1_divide) | ~select_operands;

  // unpack
  logic [7:0]  a_exponent;
  logic [7:0]  b_exponent;
  logic [7:0]  c_exponent;
  logic        a_zero;
  logic        b_zero;
  logic        c_zero;
  logic        a_inf;
  logic        b_inf;
  logic        c_inf;
  logic        a_nan;
  logic        b_nan;
  logic        c_nan;
  logic [23:0] a_significand;
  logic [23:0] b_significand;
  logic [23:0] c_significand;

  assign a_exponent = operand_a[30:23];
  assign b_exponent = operand_b[30:23];
  assign c_exponent = operand_c[30:23];
  assign a_zero = a_exponent == 8'h00;
  assign b_zero = b_exponent == 8'h00;
  assign c_zero = c_exponent == 8'h00;
  assign a_inf = (a_exponent == 8'hFF) & (operand_a[22:0] == 23'd0);
  assign b_inf = (b_exponent == 8'hFF) & (operand_b[22:0] == 23'd0);
  assign c_inf = (c_exponent == 8'hFF) & (operand_c[22:0] == 23'd0);
  assign a_nan = (a_exponent == 8'hFF) & (operand_a[22:0] != 23'd0);
  assign b_nan = (b_exponent == 8'hFF) & (operand_b[22:0] != 23'd0);
  assign c_nan = (c_exponent == 8'hFF) & (operand_c[22:0] != 23'd0);

  // Subnormals read as zero. A zero product is cleared after the tree, to
  // keep the zero test off the multiplier's path.
  assign a_significand = {1'b1, operand_a[22:0]};
  assign b_significand = {1'b1, operand_b[22:0]};
  assign c_significand = c_zero ? 24'd0 : {1'b1, operand_c[22:0]};

  // signs and special results
  logic product_sign;
  logic addend_sign;
  logic effective_subtract;
  logic product_zero;
  logic product_inf;
  logic result_nan;
  logic result_inf;
  logic inf_sign;

  assign product_sign = operand_a[31] ^ operand_b[31] ^ negate_product;
  assign addend_sign = operand_c[31] ^ negate_addend;
  assign effective_subtract = product_sign ^ addend_sign;
  assign product_zero = a_zero | b_zero;
  assign product_inf = a_inf | b_inf;
  assign result_nan = a_nan | b_nan | c_nan
                    | (a_inf & b_zero) | (a_zero & b_inf)
                    | (product_inf & c_inf & effective_subtract);
  assign result_inf = product_inf | c_inf;
  assign inf_sign = product_inf ? product_sign : addend_sign;

  // Booth radix-4 partial products. Row 13 holds the +1 of each negated
  // row and row 14 the bias.
  logic [26:0] booth_bits;
  logic [47:0] pp_row [15];
  logic [2:0]  booth_digit [13];
  logic [12:0] booth_one;
  logic [12:0] booth_two;
  logic [25:0] booth_magnitude [13];
  logic [25:0] booth_pattern [13];

  assign booth_bits = {2'b00, b_significand, 1'b0};

  always_comb begin
    pp_row[13] = '0;
    for (int row = 0; row < 13; row++) begin
      booth_digit[row] = booth_bits[2*row +: 3];
      booth_one[row] = booth_digit[row][1] ^ booth_digit[row][0];
      booth_two[row] = (booth_digit[row] == 3'b100) | (booth_digit[row] == 3'b011);
      booth_magnitude[row] = ({26{booth_one[row]}} & {2'b00, a_significand})
                           | ({26{booth_two[row]}} & {1'b0, a_significand, 1'b0});
      booth_pattern[row] = booth_magnitude[row] ^ {26{booth_digit[row][2]}};
      pp_row[row] = 48'({~booth_pattern[row][25], booth_pattern[row][24:0]}) << (2 * row);
      pp_row[13][2*row] = booth_digit[row][2];
    end
    pp_row[14] = BOOTH_BIAS;
  end

  // carry-save tree, 15 rows to 2
  function automatic logic [47:0] csa_sum(input logic [47:0] x, input logic [47:0] y,
                                          input logic [47:0] z);
    return x ^ y ^ z;
  endfunction

  function automatic logic [47:0] csa_carry(input logic [47:0] x, input logic [47:0] y,
                                            input logic [47:0] z);
    return ((x & y) | (x & z) | (y & z)) << 1;
  endfunction

  logic [47:0] tree1 [10];
  logic [47:0] tree2 [7];
  logic [47:0] tree3 [5];
  logic [47:0] tree4 [4];
  logic [47:0] tree5 [3];
  logic [47:0] product_sum;
  logic [47:0] product_carry;

  for (genvar i = 0; i < 5; i++) begin : g_tree1
    assign tree1[2*i] = csa_sum(pp_row[3*i], pp_row[3*i+1], pp_row[3*i+2]);
    assign tree1[2*i+1] = csa_carry(pp_row[3*i], pp_row[3*i+1], pp_row[3*i+2]);
  end

  for (genvar i = 0; i < 3; i++) begin : g_tree2
    assign tree2[2*i] = csa_sum(tree1[3*i], tree1[3*i+1], tree1[3*i+2]);
    assign tree2[2*i+1] = csa_carry(tree1[3*i], tree1[3*i+1], tree1[3*i+2]);
  end
  assign tree2[6] = tree1[9];

  for (genvar i = 0; i < 2; i++) begin : g_tree3
    assign tree3[2*i] = csa_sum(tree2[3*i], tree2[3*i+1], tree2[3*i+2]);
    assign tree3[2*i+1] = csa_carry(tree2[3*i], tree2[3*i+1], tree2[3*i+2]);
  end
  assign tree3[4] = tree2[6];

  assign tree4[0] = csa_sum(tree3[0], tree3[1], tree3[2]);
  assign tree4[1] = csa_carry(tree3[0], tree3[1], tree3[2]);
  assign tree4[2] = tree3[3];
  assign tree4[3] = tree3[4];

  assign tree5[0] = csa_sum(tree4[0], tree4[1], tree4[2]);
  assign tree5[1] = csa_carry(tree4[0], tree4[1], tree4[2]);
  assign tree5[2] = tree4[3];

  assign product_sum = csa_sum(tree5[0], tree5[1], tree5[2]);
  assign product_carry = csa_carry(tree5[0], tree5[1], tree5[2]);

  // Add the low byte now. Few rows reach it, so it settles early, and
  // several of its carry bits are constant zero.
  logic [8:0] product_low;

  assign product_low = {1'b0, product_sum[7:0]} + {1'b0, product_carry[7:0]};

  // Window of 75 bits in units of half a product LSB: the product sits in
  // bits 48:1 and bit 0 only collects the sticky bit of the addend. The
  // addend's MSB is placed at bit 74 less the shift.
  logic [11:0] shift_raw;
  logic        shift_negative;
  logic        shift_saturate;
  logic        addend_on_top;
  logic [6:0]  align_shift;
  logic [97:0] addend_shifted;
  logic [74:0] addend_window;
  logic [10:0] exponent_base;

  assign shift_raw = {4'd0, a_exponent} + {4'd0, b_exponent} - {4'd0, c_exponent} - 12'd100;
  assign shift_negative = shift_raw[11];
  assign shift_saturate = ~shift_negative & (shift_raw[10:0] > 11'd75);

  // An addend far above the product is held at the top of the window. The
  // product, below a quarter of the addend's LSB there, rounds the sum just
  // as it would further down. A zero product puts the addend at the top
  // too, where the sum is the addend exactly.
  assign addend_on_top = product_zero | (shift_negative & ~c_zero);
  assign align_shift = (addend_on_top | shift_negative) ? 7'd0
                     : shift_saturate ? 7'd75
                     : shift_raw[6:0];
  assign addend_shifted = {c_significand, 74'd0} >> align_shift;
  assign addend_window = {addend_shifted[97:24], |addend_shifted[23:0]};

  // biased exponent of a leading one in sum bit 75, before normalizing
  assign exponent_base = (addend_on_top ? {3'd0, c_exponent} + 11'd1
                                        : {3'd0, a_exponent} + {3'd0, b_exponent} - 11'd99)
                       + {{2{step_offset[8]}}, step_offset};

  // X1 to X2 registers
  logic        x2_valid;
  logic        x2_step;
  logic        x2_final;
  logic [47:8] x2_product_sum;
  logic [47:8] x2_product_carry;
  logic [8:0]  x2_product_low;
  logic [74:0] x2_addend;
  logic        x2_effective_subtract;
  logic        x2_product_sign;
  logic        x2_addend_sign;
  logic [10:0] x2_exponent;
  logic        x2_nan;
  logic        x2_inf;
  logic        x2_inf_sign;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      x2_valid <= 1'b0;
      x2_step <= 1'b0;
      x2_final <= 1'b0;
      x2_product_sum <= '0;
      x2_product_carry <= '0;
      x2_product_low <= '0;
      x2_addend <= '0;
      x2_effective_subtract <= 1'b0;
      x2_product_sign <= 1'b0;
      x2_addend_sign <= 1'b0;
      x2_exponent <= '0;
      x2_nan <= 1'b0;
      x2_inf <= 1'b0;
      x2_inf_sign <= 1'b0;
    end else begin
      x2_valid <= x1_active;
      x2_step <= ~select_operands;
      x2_final <= step_final;
      x2_product_sum <= product_zero ? 40'd0 : product_sum[47:8];
      x2_product_carry <= product_zero ? 40'd0 : product_carry[47:8];
      x2_product_low <= product_zero ? 9'd0 : product_low;
      x2_addend <= addend_window;
      x2_effective_subtract <= effective_subtract;
      x2_product_sign <= product_sign;
      x2_addend_sign <= addend_sign;
      x2_exponent <= exponent_base;
      x2_nan <= result_nan;
      x2_inf <= result_inf;
      x2_inf_sign <= inf_sign;
    end
  end

  // X2: product and sum

  logic [47:0] product;
  logic [75:0] product_window;
  logic [75:0] addend_wide;
  logic [75:0] sum_add;
  logic [76:0] difference_product;
  logic [75:0] difference_addend;
  logic [75:0] magnitude;
  logic        magnitude_sign;

  assign product = {x2_product_sum + x2_product_carry + {39'd0, x2_product_low[8]}, x2_product_low[7:0]};
  assign product_window = {27'd0, product, 1'b0};
  assign addend_wide = {1'b0, x2_addend};
  assign sum_add = product_window + addend_wide;
  assign difference_product = {1'b0, product_window} - {1'b0, addend_wide};
  assign difference_addend = addend_wide - product_window;

  // pick the non-negative result
  always_comb begin
    if (!x2_effective_subtract) begin
      magnitude = sum_add;
      magnitude_sign = x2_product_sign;
    end else if (!difference_product[76]) begin
      magnitude = difference_product[75:0];
      magnitude_sign = x2_product_sign;
    end else begin
      magnitude = difference_addend;
      magnitude_sign = x2_addend_sign;
    end
  end

  // X2 to X3 registers
  logic        x3_valid;
  logic        x3_step;
  logic        x3_final;
  logic [75:0] x3_magnitude;
  logic        x3_sign;
  logic        x3_zero_sign;
  logic [10:0] x3_exponent;
  logic        x3_nan;
  logic        x3_inf;
  logic        x3_inf_sign;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      x3_valid <= 1'b0;
      x3_step <= 1'b0;
      x3_final <= 1'b0;
      x3_magnitude <= '0;
      x3_sign <= 1'b0;
      x3_zero_sign <= 1'b0;
      x3_exponent <= '0;
      x3_nan <= 1'b0;
      x3_inf <= 1'b0;
      x3_inf_sign <= 1'b0;
    end else begin
      x3_valid <= x2_valid;
      x3_step <= x2_step;
      x3_final <= x2_final;
      x3_magnitude <= magnitude;
      x3_sign <= magnitude_sign;
      x3_zero_sign <= x2_product_sign & x2_addend_sign;
      x3_exponent <= x2_exponent;
      x3_nan <= x2_nan;
      x3_inf <= x2_inf;
      x3_inf_sign <= x2_inf_sign;
    end
  end

  // X3: normalize

  logic [6:0]  leading_zeros;
  logic [74:0] normalized;
  logic        magnitude_zero;

  fp_leading_zeros #(
    .WIDTH     (76),
    .COUNT_BITS(7)
  ) u_leading_zeros (
    .value(x3_magnitude),
    .count(leading_zeros)
  );

  assign normalized = 75'(x3_magnitude << leading_zeros);
  assign magnitude_zero = leading_zeros == 7'd76;

  // X3 to X4 registers
  logic        x4_valid;
  logic        x4_step;
  logic        x4_final;
  logic [22:0] x4_fraction;
  logic        x4_round;
  logic        x4_sticky;
  logic        x4_zero;
  logic        x4_sign;
  logic        x4_zero_sign;
  logic [10:0] x4_exponent;
  logic        x4_nan;
  logic        x4_inf;
  logic        x4_inf_sign;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      x4_valid <= 1'b0;
      x4_step <= 1'b0;
      x4_final <= 1'b0;
      x4_fraction <= '0;
      x4_round <= 1'b0;
      x4_sticky <= 1'b0;
      x4_zero <= 1'b0;
      x4_sign <= 1'b0;
      x4_zero_sign <= 1'b0;
      x4_exponent <= '0;
      x4_nan <= 1'b0;
      x4_inf <= 1'b0;
      x4_inf_sign <= 1'b0;
    end else begin
      x4_valid <= x3_valid;
      x4_step <= x3_step;
      x4_final <= x3_final;
      x4_fraction <= normalized[74:52];
      x4_round <= normalized[51];
      x4_sticky <= |normalized[50:0];
      x4_zero <= magnitude_zero;
      x4_sign <= x3_sign;
      x4_zero_sign <= x3_zero_sign;
      x4_exponent <= x3_exponent - {4'd0, leading_zeros};
      x4_nan <= x3_nan;
      x4_inf <= x3_inf;
      x4_inf_sign <= x3_inf_sign;
    end
  end

  // X4: round and pack

  logic        round_up;
  logic [23:0] rounded;
  logic [10:0] final_exponent;
  logic        underflow;
  logic        overflow;
  logic [31:0] result;

  // Round to nearest even. The hidden bit is always set here, so a carry
  // out of the fraction leaves it zero and only the exponent moves.
  assign round_up = x4_round & (x4_sticky | x4_fraction[0]);
  assign rounded = {1'b0, x4_fraction} + {23'd0, round_up};
  assign final_exponent = x4_exponent + {10'd0, rounded[23]};
  assign underflow = final_exponent[10] | (final_exponent == 11'd0);
  assign overflow = ~final_exponent[10] & (final_exponent >= 11'd255);

  always_comb begin
    if (x4_nan) begin
      result = FP_QNAN;
    end else if (x4_inf) begin
      result = {x4_inf_sign, FP_INF[30:0]};
    end else if (x4_zero) begin
      result = {x4_zero_sign, 31'd0};
    end else if (overflow) begin
      result = {x4_sign, FP_INF[30:0]};
    end else if (underflow) begin
      result = {x4_sign, 31'd0};
    end else begin
      result = {x4_sign, final_exponent[7:0], rounded[22:0]};
    end
  end

  // W register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid <= 1'b0;
      out_quotient <= 1'b0;
      out_result <= '0;
    end else begin
      out_valid <= x4_valid & (~x4_step | x4_final);
      out_quotient <= x4_valid & x4_final;
      if (x4_valid) begin
        out_result <= result;
      end
    end
  end

endmodule
