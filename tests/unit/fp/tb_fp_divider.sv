// Divider testbench
module tb_fp_divider;

  localparam int MAX_VECTORS = 65536;
  localparam int LATENCY = 11;
  localparam int MAX_REPORTS = 20;
  localparam int RESET_TRIALS = 300;

  logic        clk = 1'b0;
  logic        rst_n;
  logic        in_valid;
  logic [31:0] in_a;
  logic [31:0] in_b;
  logic        out_valid;
  logic [31:0] out_quotient;
  logic        busy;

  fp_divider dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .in_valid    (in_valid),
    .in_a        (in_a),
    .in_b        (in_b),
    .out_valid   (out_valid),
    .out_quotient(out_quotient),
    .busy        (busy)
  );

  always #5 clk = ~clk;

  logic [95:0] vectors [MAX_VECTORS];
  int          vector_count;

  // expected quotients by cycle
  logic [95:0] expected [int];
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

  always @(negedge clk) begin
    if (rst_n) begin
      if (out_valid !== expected.exists(cycle)) begin
        report($sformatf("out_valid %b, expected %b", out_valid, !out_valid));
      end else if (out_valid) begin
        if (out_quotient !== expected[cycle][31:0]) begin
          report($sformatf("%08h / %08h = %08h, expected %08h", expected[cycle][95:64],
                           expected[cycle][63:32], out_quotient, expected[cycle][31:0]));
        end else begin
          passed++;
        end
      end
      if (busy !== (cycle >= busy_from && cycle <= busy_until)) begin
        report($sformatf("busy %b, expected %b", busy, !busy));
      end
    end
    expected.delete(cycle);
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

    if (!$value$plusargs("vectors=%s", vector_file)) vector_file = "tests/cases/fp_unit/divide.hex";
    for (int index = 0; index < MAX_VECTORS; index++) begin
      vectors[index] = '1;
    end
    $readmemh(vector_file, vectors);
    vector_count = MAX_VECTORS;
    for (int index = MAX_VECTORS - 1; index >= 0; index--) begin
      if (vectors[index] === '1) vector_count = index;
    end
    $display("fp_divider: %0d vectors", vector_count);
    if (vector_count == 0) begin
      $display("0 passed, 1 failed");
      $fatal(1, "no vectors read");
    end

    passed = 0;
    failed = 0;
    reports = 0;
    busy_from = -1;
    busy_until = -1;
    rst_n = 1'b0;
    in_valid = 1'b0;
    in_a = '0;
    in_b = '0;
    repeat (4) next_cycle();
    rst_n = 1'b1;

    // Start each divide in the first cycle after busy, or a little later,
    // with random words on the inputs while it runs.
    for (int index = 0; index < vector_count; index++) begin
      in_valid = 1'b1;
      in_a = vectors[index][95:64];
      in_b = vectors[index][63:32];
      expected[cycle + LATENCY] = vectors[index];
      busy_from = cycle + 1;
      busy_until = cycle + LATENCY - 1;
      next_cycle();
      in_valid = 1'b0;
      repeat (LATENCY - 1 + (($urandom_range(3) == 0) ? $urandom_range(1, 3) : 0)) begin
        in_a = $urandom;
        in_b = $urandom;
        next_cycle();
      end
      if ((index + 1) % 1000 == 0) begin
        $display("fp_divider: %0d divides issued", index + 1);
      end
    end
    repeat (LATENCY + 2) next_cycle();
    $display("fp_divider: stream done, %0d passed, %0d failed", passed, failed);

    // Reset in the middle of a divide, then start one in the first cycle
    // after. Reset drops the divide in flight.
    for (int trial = 0; trial < RESET_TRIALS; trial++) begin
      in_valid = 1'b1;
      in_a = vectors[trial % vector_count][95:64];
      in_b = vectors[trial % vector_count][63:32];
      expected[cycle + LATENCY] = vectors[trial % vector_count];
      busy_from = cycle + 1;
      busy_until = cycle + LATENCY - 1;
      next_cycle();
      in_valid = 1'b0;
      repeat ($urandom_range(LATENCY - 1)) next_cycle();
      rst_n = 1'b0;
      expected.delete();
      busy_from = -1;
      busy_until = -1;
      repeat (1 + $urandom_range(2)) next_cycle();
      rst_n = 1'b1;
      in_valid = 1'b1;
      in_a = vectors[(trial * 7) % vector_count][95:64];
      in_b = vectors[(trial * 7) % vector_count][63:32];
      expected[cycle + LATENCY] = vectors[(trial * 7) % vector_count];
      busy_from = cycle + 1;
      busy_until = cycle + LATENCY - 1;
      next_cycle();
      in_valid = 1'b0;
      repeat (LATENCY) next_cycle();
    end
    $display("fp_divider: %0d resets done", RESET_TRIALS);

    if (expected.size() != 0) begin
      report($sformatf("%0d quotients never came", expected.size()));
    end
    $display("fp_divider: %0d passed, %0d failed", passed, failed);
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "fp_divider failed");
    end
    $finish;
  end

endmodule
