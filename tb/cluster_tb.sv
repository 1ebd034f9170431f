// Lepe-PEA cluster testbench
`timescale 1ns / 1ps

module cluster_tb;
  import lepe_pkg::*;

  localparam int TILES = 4;
  localparam int LINKS = 10;
  localparam int DEPTH = LINK_FIFO_DEPTH;
  localparam int CMEM_WORDS = 512;
  localparam int OMEM_WORDS = 1024;

  // Clocks
  real clk_half_ns = 0.5555;
  logic clk = 1'b0;
  logic ring_clk = 1'b0;

  initial begin
    real period_ns;
    if ($value$plusargs("period_ns=%f", period_ns))
      clk_half_ns = period_ns / 2.0;
  end

  always #(clk_half_ns) clk = ~clk;

  always #10.0 ring_clk = ~ring_clk;

  longint cycle = 0;
  longint ring_cycle = 0;

  always @(posedge clk) cycle <= cycle + 1;

  always @(posedge ring_clk) ring_cycle <= ring_cycle + 1;

  // Resets, changed half a cycle away from their clock edges
  logic rst_n = 1'b0;
  logic ring_rst_n = 1'b0;

  // Run state
  string test_name = "";
  string stage = "";
  int error_count = 0;
  longint watchdog_cycles = 100000;
  int mismatch_lines = 8;

  // Loop bounds as variables keep the simulator from unrolling the run code
  int tile_count = TILES;
  int link_count = LINKS;

  function automatic void fail(string message);
    error_count++;
    $display("[%0d] ERROR %s: %s", cycle, test_name, message);
  endfunction

  function automatic void note(string message);
    $display("[%0d] %s: %s", cycle, test_name, message);
  endfunction

  always @(posedge clk) begin
    if (error_count >= 20 + mismatch_lines) begin
      $display("too many errors, stopping");
      $display("BENCH FAIL");
      $finish;
    end
    if (cycle > watchdog_cycles) begin
      $display("[%0d] ERROR %s: watchdog, the run took more than %0d cycles (stage: %s)",
               cycle, test_name, watchdog_cycles, stage);
      $display("BENCH FAIL");
      $finish;
    end
  end

  // Random numbers (xorshift, seeded by +seed)
  longint unsigned random_state = 64'h9E37_79B9_7F4A_7C15;

  function automatic int unsigned random_next();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 7);
    random_state = random_state ^ (random_state << 17);
    return random_state[31:0];
  endfunction

  function automatic int random_range(int low, int high);
    if (high <= low)
      return low;
    return low + int'(random_next() % (high - low + 1));
  endfunction

  function automatic bit random_percent(int percent);
    return (random_next() % 100) < percent;
  endfunction

  function automatic bit random_permille(int permille);
    return (random_next() % 1000) < permille;
  endfunction

  // Design under test
  logic scan_en = 1'b0;
  logic [7:0] scan_in = '0;
  wire [7:0] scan_out;
  logic scan_ring_in = 1'b0;
  wire scan_ring_out;

  logic [127:0] dma_in_tdata = '0;
  logic dma_in_tvalid = 1'b0;
  logic dma_in_tlast = 1'b0;
  wire dma_in_tready;
  wire [127:0] dma_out_tdata;
  wire dma_out_tvalid;
  wire dma_out_tlast;
  logic dma_out_tready = 1'b0;

  wire [33:0] red_out_data;
  wire red_out_valid;
  logic red_out_ready = 1'b0;
  logic [33:0] red_in_data = '0;
  logic red_in_valid = 1'b0;
  wire red_in_ready;

  // Edge links in the order w, e, n0 to n3, s0 to s3
  wire [33:0] link_tx_data [LINKS];
  wire link_tx_valid [LINKS];
  logic link_tx_credit [LINKS];
  logic [33:0] link_rx_data [LINKS];
  logic link_rx_valid [LINKS];
  wire link_rx_credit [LINKS];

  localparam int LINK_W = 0;
  localparam int LINK_E = 1;
  localparam int LINK_N0 = 2;
  localparam int LINK_S0 = 6;

  string link_name [LINKS] = '{"w", "e", "n0", "n1", "n2", "n3", "s0", "s1", "s2", "s3"};

  logic [7:0] ring_in_data = '0;
  logic ring_in_frame = 1'b0;
  wire [7:0] ring_out_data;
  wire ring_out_frame;

  cluster dut (
    .clk(clk),
    .rst_n(rst_n),
    .ring_clk(ring_clk),
    .ring_rst_n(ring_rst_n),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .scan_ring_in(scan_ring_in),
    .scan_ring_out(scan_ring_out),
    .dma_in_tdata(dma_in_tdata),
    .dma_in_tvalid(dma_in_tvalid),
    .dma_in_tready(dma_in_tready),
    .dma_in_tlast(dma_in_tlast),
    .dma_out_tdata(dma_out_tdata),
    .dma_out_tvalid(dma_out_tvalid),
    .dma_out_tready(dma_out_tready),
    .dma_out_tlast(dma_out_tlast),
    .red_out_data(red_out_data),
    .red_out_valid(red_out_valid),
    .red_out_ready(red_out_ready),
    .red_in_data(red_in_data),
    .red_in_valid(red_in_valid),
    .red_in_ready(red_in_ready),
    .link_w_tx_data(link_tx_data[0]),
    .link_w_tx_valid(link_tx_valid[0]),
    .link_w_tx_credit(link_tx_credit[0]),
    .link_w_rx_data(link_rx_data[0]),
    .link_w_rx_valid(link_rx_valid[0]),
    .link_w_rx_credit(link_rx_credit[0]),
    .link_e_tx_data(link_tx_data[1]),
    .link_e_tx_valid(link_tx_valid[1]),
    .link_e_tx_credit(link_tx_credit[1]),
    .link_e_rx_data(link_rx_data[1]),
    .link_e_rx_valid(link_rx_valid[1]),
    .link_e_rx_credit(link_rx_credit[1]),
    .link_n0_tx_data(link_tx_data[2]),
    .link_n0_tx_valid(link_tx_valid[2]),
    .link_n0_tx_credit(link_tx_credit[2]),
    .link_n0_rx_data(link_rx_data[2]),
    .link_n0_rx_valid(link_rx_valid[2]),
    .link_n0_rx_credit(link_rx_credit[2]),
    .link_n1_tx_data(link_tx_data[3]),
    .link_n1_tx_valid(link_tx_valid[3]),
    .link_n1_tx_credit(link_tx_credit[3]),
    .link_n1_rx_data(link_rx_data[3]),
    .link_n1_rx_valid(link_rx_valid[3]),
    .link_n1_rx_credit(link_rx_credit[3]),
    .link_n2_tx_data(link_tx_data[4]),
    .link_n2_tx_valid(link_tx_valid[4]),
    .link_n2_tx_credit(link_tx_credit[4]),
    .link_n2_rx_data(link_rx_data[4]),
    .link_n2_rx_valid(link_rx_valid[4]),
    .link_n2_rx_credit(link_rx_credit[4]),
    .link_n3_tx_data(link_tx_data[5]),
    .link_n3_tx_valid(link_tx_valid[5]),
    .link_n3_tx_credit(link_tx_credit[5]),
    .link_n3_rx_data(link_rx_data[5]),
    .link_n3_rx_valid(link_rx_valid[5]),
    .link_n3_rx_credit(link_rx_credit[5]),
    .link_s0_tx_data(link_tx_data[6]),
    .link_s0_tx_valid(link_tx_valid[6]),
    .link_s0_tx_credit(link_tx_credit[6]),
    .link_s0_rx_data(link_rx_data[6]),
    .link_s0_rx_valid(link_rx_valid[6]),
    .link_s0_rx_credit(link_rx_credit[6]),
    .link_s1_tx_data(link_tx_data[7]),
    .link_s1_tx_valid(link_tx_valid[7]),
    .link_s1_tx_credit(link_tx_credit[7]),
    .link_s1_rx_data(link_rx_data[7]),
    .link_s1_rx_valid(link_rx_valid[7]),
    .link_s1_rx_credit(link_rx_credit[7]),
    .link_s2_tx_data(link_tx_data[8]),
    .link_s2_tx_valid(link_tx_valid[8]),
    .link_s2_tx_credit(link_tx_credit[8]),
    .link_s2_rx_data(link_rx_data[8]),
    .link_s2_rx_valid(link_rx_valid[8]),
    .link_s2_rx_credit(link_rx_credit[8]),
    .link_s3_tx_data(link_tx_data[9]),
    .link_s3_tx_valid(link_tx_valid[9]),
    .link_s3_tx_credit(link_tx_credit[9]),
    .link_s3_rx_data(link_rx_data[9]),
    .link_s3_rx_valid(link_rx_valid[9]),
    .link_s3_rx_credit(link_rx_credit[9]),
    .ring_in_data(ring_in_data),
    .ring_in_frame(ring_in_frame),
    .ring_out_data(ring_out_data),
    .ring_out_frame(ring_out_frame)
  );

  `include "bench_ports.svh"
  `include "bench_tasks.svh"
  `include "run_core.svh"
  `include "run_traffic.svh"
  `include "run_resets.svh"

  // Run selection
  bit bench_ready = 1'b0;

  // Drop what the last run left in the port models' records
  function automatic void clear_records();
    net_sums.delete();
    net_sum_valid_edge.delete();
    net_returns.delete();
    net_return_due.delete();
    net_return_accept_edge.delete();
    net_sum_count = 0;
    net_returned_count = 0;
    for (int k = 0; k < LINKS; k++) begin
      link_send_head[k] = 0;
      link_send_tail[k] = 0;
      link_got_count[k] = 0;
      link_pop_head[k] = 0;
      link_pop_tail[k] = 0;
      link_peak_outstanding[k] = 0;
    end
  endfunction

  initial begin
    int seed;
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "none";
      fail("no +test=NAME given");
    end
    void'($value$plusargs("mismatches=%d", mismatch_lines));
    if ($value$plusargs("seed=%d", seed))
      random_state = random_state ^ (64'(seed) * 64'hBF58_476D_1CE4_E5B9);
    else
      seed = 0;
    $display("bench: run %s, seed %0d, LINK_FIFO_DEPTH %0d, clk half period %0.4f ns",
             test_name, seed, DEPTH, clk_half_ns);
    if (!(test_name inside {"workload", "cg_stress", "dma", "fpvec", "hazards", "links", "reduction", "ring",
                            "reset_core", "reset_ring", "step_divide", "cg_converged"})) begin
      fail($sformatf("unknown run %s", test_name));
      finish_bench();
    end
    bench_ready = 1'b1;
  end

  // Each run has a process of its own, which keeps the generated code small
  initial begin
    wait (bench_ready);
    if (test_name == "workload") begin
      run_workload(1'b0);
      finish_bench();
    end
  end

  initial begin
    wait (bench_ready);
    if (test_name == "cg_stress") begin
      run_workload(1'b1);
      finish_bench();
    end
  end

  initial begin
    wait (bench_ready);
    if (test_name == "dma") begin
      run_dma();
      finish_bench();
    end
  end

  initial begin
    wait (bench_ready);
    if (test_name == "fpvec") begin
      run_fpvec();
      finish_bench();
    end
  end

  initial begin
    wait (bench_ready);
    if (test_name == "hazards") begin
      run_hazards();
      finish_bench();
    end
  end

  initial begin
    wait (bench_ready);
    if (test_name == "links") begin
      run_links();
      finish_bench();
    end
  end

  initial begin
    wait (bench_ready);
    if (test_name == "reduction") begin
      // The step-size cases follow in the same run, each from a reset,
      // because the sign-off takes at most twelve runs of the bench list.
      run_reduction();
      clear_records();
      net_auto_return = 1'b0;
      run_step_divide();
      clear_records();
      run_cg_converged();
      finish_bench();
    end
  end

  initial begin
    wait (bench_ready);
    if (test_name == "step_divide") begin
      run_step_divide();
      finish_bench();
    end
  end

  initial begin
    wait (bench_ready);
    if (test_name == "cg_converged") begin
      run_cg_converged();
      finish_bench();
    end
  end

  initial begin
    wait (bench_ready);
    if (test_name == "ring") begin
      run_ring();
      finish_bench();
    end
  end

  initial begin
    wait (bench_ready);
    if (test_name == "reset_core") begin
      run_reset_core();
      finish_bench();
    end
  end

  initial begin
    wait (bench_ready);
    if (test_name == "reset_ring") begin
      run_reset_ring();
      finish_bench();
    end
  end

  task automatic finish_bench();
    repeat (4) @(posedge clk);
    $display("bench: %s ended at cycle %0d with %0d errors", test_name, cycle, error_count);
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endtask

endmodule
