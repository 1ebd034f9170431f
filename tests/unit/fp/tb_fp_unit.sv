// Multiply-add unit testbench
module tb_fp_unit;

  localparam int MAX_VECTORS = 65536;
  localparam int FMA_LATENCY = 5;
  localparam int DIVIDE_LATENCY = 30;
  localparam int DIVIDE_BUSY = 24;
  localparam int DIVIDE_HOLD = 25;
  localparam int STEP_FIRST = 6;
  localparam int STEP_SPACING = 4;
  localparam int STEPS_SHOWN = 6;
  localparam int MAX_REPORTS = 20;
  localparam int RESET_TRIALS = 300;

  logic        clk = 1'b0;
  logic        rst_n;
  logic        in_valid;
  logic        in_divide;
  logic        in_negate_product;
  logic        in_negate_addend;
  logic [31:0] in_a;
  logic [31:0] in_b;
  logic [31:0] in_c;
  logic        out_valid;
  logic [31:0] out_result;
  logic        out_quotient;
  logic        busy;

  fp_unit dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .in_valid         (in_valid),
    .in_divide        (in_divide),
    .in_negate_product(in_negate_product),
    .in_negate_addend (in_negate_addend),
    .in_a             (in_a),
    .in_b             (in_b),
    .in_c             (in_c),
    .out_valid        (out_valid),
    .out_result       (out_result),
    .out_quotient     (out_quotient),
    .busy             (busy)
  );

  always #5 clk = ~clk;

  // vectors
  logic [131:0] fma_vectors [MAX_VECTORS];
  logic [287:0] divide_vectors [MAX_VECTORS];
  int           fma_count;
  int           divide_count;

  // expected outputs by cycle
  logic        expect_valid [int];
  logic [31:0] expect_result [int];
  logic        expect_quotient [int];
  logic [31:0] expect_a [int];
  logic [31:0] expect_b [int];
  logic [31:0] expect_c [int];
  logic [31:0] expect_step [int];
  int          busy_from;
  int          busy_until;
  int          cycle = 0;
  int          passed;
  int          failed;
  int          reports;

  task automatic report(input string message);
    failed++;
    if (reports < MAX_REPORTS) begin
      $display("FAIL cycle %0d: %s", cycle, message);
    end
    reports++;
  endtask

  // Outputs are checked in the second half of each cycle.
  always @(negedge clk) begin
    if (rst_n) begin
      if (out_valid !== expect_valid.exists(cycle)) begin
        report($sformatf("out_valid %b, expected %b", out_valid, !out_valid));
      end else if (out_valid) begin
        if (out_result !== expect_result[cycle] || out_quotient !== expect_quotient[cycle]) begin
          report($sformatf("a %08h b %08h c %08h: result %08h quotient %b, expected %08h quotient %b",
                           expect_a[cycle], expect_b[cycle], expect_c[cycle], out_result,
                           out_quotient, expect_result[cycle], expect_quotient[cycle]));
        end else begin
          passed++;
        end
      end
      // Intermediate divide results pass through W with out_valid low.
      if (expect_step.exists(cycle)) begin
        if (out_result !== expect_step[cycle]) begin
          report($sformatf("divide step in W: %08h, expected %08h", out_result, expect_step[cycle]));
        end else begin
          passed++;
        end
      end
      if (busy !== (cycle >= busy_from && cycle <= busy_until)) begin
        report($sformatf("busy %b, expected %b", busy, !busy));
      end
    end
    expect_valid.delete(cycle);
    expect_result.delete(cycle);
    expect_quotient.delete(cycle);
    expect_a.delete(cycle);
    expect_b.delete(cycle);
    expect_c.delete(cycle);
    expect_step.delete(cycle);
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // drive one operation in the current cycle
  task automatic issue_fma(input int index);
    logic [131:0] vector;
    vector = fma_vectors[index];
    in_valid = 1'b1;
    in_divide = 1'b0;
    in_negate_product = vector[128];
    in_negate_addend = vector[129];
    in_a = vector[127:96];
    in_b = vector[95:64];
    in_c = vector[63:32];
    expect_valid[cycle + FMA_LATENCY] = 1'b1;
    expect_result[cycle + FMA_LATENCY] = vector[31:0];
    expect_quotient[cycle + FMA_LATENCY] = 1'b0;
    expect_a[cycle + FMA_LATENCY] = in_a;
    expect_b[cycle + FMA_LATENCY] = in_b;
    expect_c[cycle + FMA_LATENCY] = in_c;
  endtask

  task automatic issue_divide(input int index);
    logic [287:0] vector;
    vector = divide_vectors[index];
    in_valid = 1'b1;
    in_divide = 1'b1;
    in_negate_product = 1'($urandom_range(1));
    in_negate_addend = 1'($urandom_range(1));
    in_a = vector[287:256];
    in_b = vector[255:224];
    for (int step = 0; step < STEPS_SHOWN; step++) begin
      expect_step[cycle + STEP_FIRST + step * STEP_SPACING] = vector[223 - 32 * step -: 32];
    end
    in_c = $urandom;
    expect_valid[cycle + DIVIDE_LATENCY] = 1'b1;
    expect_result[cycle + DIVIDE_LATENCY] = vector[31:0];
    expect_quotient[cycle + DIVIDE_LATENCY] = 1'b1;
    expect_a[cycle + DIVIDE_LATENCY] = in_a;
    expect_b[cycle + DIVIDE_LATENCY] = in_b;
    expect_c[cycle + DIVIDE_LATENCY] = 32'd0;
    busy_from = cycle + 1;
    busy_until = cycle + DIVIDE_BUSY;
  endtask

  task automatic idle();
    in_valid = 1'b0;
    in_divide = 1'b0;
    in_a = $urandom;
    in_b = $urandom;
    in_c = $urandom;
  endtask

  task automatic next_cycle();
    @(posedge clk);
    #1;
  endtask

  // Reset drops every result in flight.
  task automatic apply_reset(input int cycles);
    rst_n = 1'b0;
    idle();
    expect_valid.delete();
    expect_result.delete();
    expect_quotient.delete();
    expect_a.delete();
    expect_b.delete();
    expect_c.delete();
    expect_step.delete();
    busy_from = -1;
    busy_until = -1;
    repeat (cycles) next_cycle();
    rst_n = 1'b1;
  endtask

  initial begin
    string fma_file;
    string divide_file;
    int fma_index;

    if (!$value$plusargs("fma=%s", fma_file)) fma_file = "tests/cases/fp_unit/fma.hex";
    if (!$value$plusargs("divide=%s", divide_file)) divide_file = "tests/cases/fp_unit/tile_divide.hex";
    for (int index = 0; index < MAX_VECTORS; index++) begin
      fma_vectors[index] = '1;
      divide_vectors[index] = '1;
    end
    $readmemh(fma_file, fma_vectors);
    $readmemh(divide_file, divide_vectors);
    fma_count = MAX_VECTORS;
    divide_count = MAX_VECTORS;
    for (int index = MAX_VECTORS - 1; index >= 0; index--) begin
      if (fma_vectors[index] === '1) fma_count = index;
      if (divide_vectors[index] === '1) divide_count = index;
    end
    $display("fp_unit: %0d multiply-add and %0d divide vectors", fma_count, divide_count);
    if (fma_count == 0 || divide_count == 0) begin
      $display("0 passed, 1 failed");
      $fatal(1, "no vectors read");
    end

    passed = 0;
    failed = 0;
    reports = 0;
    busy_from = -1;
    busy_until = -1;
    rst_n = 1'b0;
    idle();
    repeat (4) next_cycle();
    rst_n = 1'b1;

    // multiply-adds back to back, with a bubble now and then
    for (int index = 0; index < fma_count; index++) begin
      if ($urandom_range(7) == 0) begin
        idle();
        next_cycle();
      end
      issue_fma(index);
      next_cycle();
      if ((index + 1) % 2000 == 0) begin
        $display("fp_unit: %0d multiply-adds issued", index + 1);
      end
    end
    idle();
    repeat (FMA_LATENCY + 2) next_cycle();
    $display("fp_unit: multiply-add stream done, %0d passed, %0d failed", passed, failed);

    // Each divide follows up to four multiply-adds still in flight and is
    // followed, in the first cycle allowed, by the next group.
    fma_index = 0;
    for (int index = 0; index < divide_count; index++) begin
      repeat ($urandom_range(4)) begin
        issue_fma(fma_index);
        fma_index = (fma_index + 1) % fma_count;
        next_cycle();
      end
      issue_divide(index);
      next_cycle();
      idle();
      repeat (DIVIDE_HOLD) next_cycle();
      if ((index + 1) % 1000 == 0) begin
        $display("fp_unit: %0d divides issued", index + 1);
      end
    end
    idle();
    repeat (DIVIDE_LATENCY + 2) next_cycle();
    $display("fp_unit: divides done, %0d passed, %0d failed", passed, failed);

    // Reset in the middle of traffic, then issue in the first cycle after.
    for (int trial = 0; trial < RESET_TRIALS; trial++) begin
      repeat ($urandom_range(3)) begin
        issue_fma(fma_index);
        fma_index = (fma_index + 1) % fma_count;
        next_cycle();
      end
      idle();
      if ($urandom_range(1) == 1) begin
        issue_divide(trial % divide_count);
        next_cycle();
        idle();
      end
      repeat ($urandom_range(DIVIDE_LATENCY)) next_cycle();
      apply_reset(1 + $urandom_range(2));
      if ($urandom_range(1) == 1) begin
        issue_divide((trial * 7) % divide_count);
        next_cycle();
        idle();
        repeat (DIVIDE_LATENCY) next_cycle();
      end else begin
        issue_fma(fma_index);
        fma_index = (fma_index + 1) % fma_count;
        next_cycle();
        idle();
        repeat (FMA_LATENCY) next_cycle();
      end
    end
    idle();
    repeat (DIVIDE_LATENCY + 2) next_cycle();
    $display("fp_unit: %0d resets done", RESET_TRIALS);

    if (expect_valid.size() != 0) begin
      report($sformatf("%0d expected results never came", expect_valid.size()));
    end
    $display("fp_unit: %0d passed, %0d failed", passed, failed);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "fp_unit failed");
    end
    $finish;
  end

endmodule
