// Adder testbench
module tb_fp_adder;

  localparam int MAX_VECTORS = 65536;
  localparam int LATENCY = 2;
  localparam int MAX_REPORTS = 20;

  logic        clk = 1'b0;
  logic        rst_n;
  logic [31:0] in_a;
  logic [31:0] in_b;
  logic [31:0] out_sum;

  fp_adder dut (
    .clk    (clk),
    .rst_n  (rst_n),
    .in_a   (in_a),
    .in_b   (in_b),
    .out_sum(out_sum)
  );

  always #5 clk = ~clk;

  logic [95:0] vectors [MAX_VECTORS];
  int          vector_count;

  // expected sums by cycle
  logic [95:0] expected [int];
  int          cycle = 0;
  int          passed;
  int          failed;
  int          reports;

  always @(negedge clk) begin
    if (rst_n && expected.exists(cycle)) begin
      if (out_sum !== expected[cycle][31:0]) begin
        failed++;
        if (reports < MAX_REPORTS) begin
          $display("FAIL cycle %0d: %08h + %08h = %08h, expected %08h", cycle,
                   expected[cycle][95:64], expected[cycle][63:32], out_sum, expected[cycle][31:0]);
        end
        reports++;
      end else begin
        passed++;
      end
      expected.delete(cycle);
    end
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  task automatic next_cycle();
    @(posedge clk);
    #1;
  endtask

  initial begin
    string vector_file;

    if (!$value$plusargs("vectors=%s", vector_file)) vector_file = "tests/cases/fp_unit/add.hex";
    for (int index = 0; index < MAX_VECTORS; index++) begin
      vectors[index] = '1;
    end
    $readmemh(vector_file, vectors);
    vector_count = MAX_VECTORS;
    for (int index = MAX_VECTORS - 1; index >= 0; index--) begin
      if (vectors[index] === '1) vector_count = index;
    end
    $display("fp_adder: %0d vectors", vector_count);
    if (vector_count == 0) begin
      $display("0 passed, 1 failed");
      $fatal(1, "no vectors read");
    end

    passed = 0;
    failed = 0;
    reports = 0;
    rst_n = 1'b0;
    in_a = '0;
    in_b = '0;
    repeat (4) next_cycle();
    rst_n = 1'b1;

    // one sum a cycle, with unchecked random words in between now and then
    for (int index = 0; index < vector_count; index++) begin
      if ($urandom_range(7) == 0) begin
        in_a = $urandom;
        in_b = $urandom;
        next_cycle();
      end
      in_a = vectors[index][95:64];
      in_b = vectors[index][63:32];
      expected[cycle + LATENCY] = vectors[index];
      next_cycle();
      if ((index + 1) % 2000 == 0) begin
        $display("fp_adder: %0d sums issued", index + 1);
      end
    end
    repeat (LATENCY + 2) next_cycle();

    if (expected.size() != 0) begin
      failed += expected.size();
      $display("FAIL: %0d sums never checked", expected.size());
    end
    $display("fp_adder: %0d passed, %0d failed", passed, failed);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "fp_adder failed");
    end
    $finish;
  end

endmodule
