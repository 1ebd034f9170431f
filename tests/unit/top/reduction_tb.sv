// Reduction partition smoke test
`timescale 1ns / 1ps
module reduction_tb;

  import lepe_pkg::*;
  import fp32_ref_pkg::*;

  localparam int TILES = 4;

  logic        clk = 1'b0;
  logic        ring_clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        ring_rst_n = 1'b0;
  logic [7:0]  ring_in_data = '0;
  logic        ring_in_frame = 1'b0;
  logic [7:0]  ring_out_data;
  logic        ring_out_frame;
  logic [7:0]  scan_out;
  logic        scan_ring_out;

  logic [TILES-1:0][33:0] psum_data;
  logic [TILES-1:0]       psum_valid;
  logic [TILES-1:0]       psum_credit;
  logic [31:0]            bcast_data;
  logic                   bcast_valid;
  logic [TILES-1:0]       bcast_credit;
  logic [33:0]            net_out_data;
  logic                   net_out_valid;
  logic                   net_out_ready;
  logic [33:0]            net_in_data;
  logic                   net_in_valid;
  logic                   net_in_ready;

  always #0.5555ns clk = !clk;
  always #10ns ring_clk = !ring_clk;

  reduction u_dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .ring_clk      (ring_clk),
    .ring_rst_n    (ring_rst_n),
    .scan_en       (1'b0),
    .scan_in       (8'd0),
    .scan_out      (scan_out),
    .scan_ring_in  (1'b0),
    .scan_ring_out (scan_ring_out),
    .ring_in_data  (ring_in_data),
    .ring_in_frame (ring_in_frame),
    .ring_out_data (ring_out_data),
    .ring_out_frame(ring_out_frame),
    .psum0_data    (psum_data[0]),
    .psum0_valid   (psum_valid[0]),
    .psum0_credit  (psum_credit[0]),
    .psum1_data    (psum_data[1]),
    .psum1_valid   (psum_valid[1]),
    .psum1_credit  (psum_credit[1]),
    .psum2_data    (psum_data[2]),
    .psum2_valid   (psum_valid[2]),
    .psum2_credit  (psum_credit[2]),
    .psum3_data    (psum_data[3]),
    .psum3_valid   (psum_valid[3]),
    .psum3_credit  (psum_credit[3]),
    .bcast_data    (bcast_data),
    .bcast_valid   (bcast_valid),
    .bcast_credit  (bcast_credit),
    .net_out_data  (net_out_data),
    .net_out_valid (net_out_valid),
    .net_out_ready (net_out_ready),
    .net_in_data   (net_in_data),
    .net_in_valid  (net_in_valid),
    .net_in_ready  (net_in_ready)
  );

  // test knobs
  int send_percent = 100;
  int ready_percent = 100;
  int pop_percent = 100;
  int return_delay_max = 0;

  int errors = 0;
  int cycle = 0;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // partial-sum senders, one per tile, each with its own credits
  logic [33:0] partials [TILES][$];
  int          psum_credits [TILES];
  int          sent_count [TILES];
  int          last_partial_cycle [$];

  always @(posedge clk) begin
    for (int tile = 0; tile < TILES; tile++) begin
      if (!rst_n) begin
        psum_valid[tile] <= 1'b0;
        psum_data[tile] <= '0;
        psum_credits[tile] = PSUM_FIFO_DEPTH;
        sent_count[tile] = 0;
      end else begin
        psum_credits[tile] += int'(psum_credit[tile]);
        if ((psum_credits[tile] > 0) && (partials[tile].size() > 0) && ($urandom_range(99) < send_percent)) begin
          psum_valid[tile] <= 1'b1;
          psum_data[tile] <= partials[tile].pop_front();
          psum_credits[tile]--;
          // remember when the last partial of each sum left its tile
          if (sent_count[tile] >= last_partial_cycle.size()) begin
            last_partial_cycle.push_back(cycle);
          end else if (last_partial_cycle[sent_count[tile]] < cycle) begin
            last_partial_cycle[sent_count[tile]] = cycle;
          end
          sent_count[tile]++;
        end else begin
          psum_valid[tile] <= 1'b0;
        end
        if (psum_credits[tile] > PSUM_FIFO_DEPTH) begin
          $display("ERROR tile %0d partial-sum credits above the FIFO depth", tile);
          errors++;
        end
      end
    end
  end

  // expected network sums
  logic [33:0] expected_sums [$];
  int          sums_out = 0;
  int          total_sums = 0;
  int          reduce_max = 0;
  int          reduce_min = 1000;
  logic        head_timed = 1'b0;

  // network: take sums with a random ready and return each after a delay
  logic [33:0] returns [$];
  int          return_due [$];
  int          accept_cycle [$];

  always @(posedge clk) begin
    if (!rst_n) begin
      net_out_ready <= 1'b0;
      net_in_valid <= 1'b0;
      net_in_data <= '0;
      head_timed <= 1'b0;
    end else begin
      if (net_out_valid && !head_timed) begin
        if (sums_out < last_partial_cycle.size()) begin
          int latency;
          latency = cycle - 1 - last_partial_cycle[sums_out];
          if (latency > reduce_max) reduce_max = latency;
          if (latency < reduce_min) reduce_min = latency;
        end
        head_timed <= 1'b1;
      end
      if (net_out_valid && net_out_ready) begin
        if (expected_sums.size() == 0) begin
          $display("ERROR unexpected sum %h", net_out_data);
          errors++;
        end else begin
          logic [33:0] expected;
          expected = expected_sums.pop_front();
          if (net_out_data !== expected) begin
            $display("ERROR sum %0d: got %h, expected %h", sums_out, net_out_data, expected);
            errors++;
          end
        end
        sums_out++;
        total_sums++;
        head_timed <= 1'b0;
        returns.push_back(net_out_data);
        return_due.push_back(cycle + $urandom_range(return_delay_max));
      end
      net_out_ready <= ($urandom_range(99) < ready_percent);
      if (net_in_valid && net_in_ready) begin
        accept_cycle.push_back(cycle - 1);
        net_in_valid <= 1'b0;
      end else if (!net_in_valid && (returns.size() > 0) && (return_due[0] <= cycle)) begin
        net_in_valid <= 1'b1;
        net_in_data <= returns.pop_front();
        void'(return_due.pop_front());
      end
    end
  end

  // expected broadcasts, from the tag table
  logic [31:0] numerator_model = '0;
  logic [31:0] expected_bcast [TILES][$];
  int          step_cycles [$];

  task automatic act(input logic [33:0] word);
    logic [31:0] value;
    value = word[31:0];
    case (word[33:32])
      TAG_BROADCAST: begin
        for (int tile = 0; tile < TILES; tile++) expected_bcast[tile].push_back(value);
      end
      TAG_KEEP: begin
        numerator_model = value;
        for (int tile = 0; tile < TILES; tile++) expected_bcast[tile].push_back(value);
      end
      TAG_ALPHA: begin
        for (int tile = 0; tile < TILES; tile++) expected_bcast[tile].push_back(divide(numerator_model, value));
      end
      default: begin
        for (int tile = 0; tile < TILES; tile++) begin
          expected_bcast[tile].push_back(value);
          expected_bcast[tile].push_back(divide(value, numerator_model));
        end
        numerator_model = value;
      end
    endcase
  endtask

  always @(posedge clk) begin
    if (rst_n && net_in_valid && net_in_ready) begin
      act(net_in_data);
    end
  end

  // broadcast FIFOs in the tiles, popped at random
  logic [31:0] bcast_fifo [TILES][$];
  int          bcast_count = 0;
  int          step_max = 0;
  int          step_min = 1000;

  always @(posedge clk) begin
    if (!rst_n) begin
      bcast_credit <= '0;
      for (int tile = 0; tile < TILES; tile++) bcast_fifo[tile].delete();
    end else begin
      if (bcast_valid) begin
        bcast_count++;
        for (int tile = 0; tile < TILES; tile++) begin
          bcast_fifo[tile].push_back(bcast_data);
          if (bcast_fifo[tile].size() > BCAST_FIFO_DEPTH) begin
            $display("ERROR tile %0d broadcast FIFO overflow", tile);
            errors++;
          end
        end
      end
      for (int tile = 0; tile < TILES; tile++) begin
        bcast_credit[tile] <= 1'b0;
        if ((bcast_fifo[tile].size() > 0) && ($urandom_range(99) < pop_percent)) begin
          logic [31:0] word;
          word = bcast_fifo[tile].pop_front();
          bcast_credit[tile] <= 1'b1;
          if (expected_bcast[tile].size() == 0) begin
            $display("ERROR tile %0d unexpected broadcast %h", tile, word);
            errors++;
          end else begin
            logic [31:0] expected;
            expected = expected_bcast[tile].pop_front();
            if (word !== expected) begin
              $display("ERROR tile %0d broadcast: got %h, expected %h", tile, word, expected);
              errors++;
            end
          end
        end
      end
    end
  end

  // step latency: accepting edge to the edge that writes the tiles' FIFOs
  int last_accept = 0;

  always @(posedge clk) begin
    if (rst_n && net_in_valid && net_in_ready) begin
      last_accept = cycle;
    end
    if (rst_n && bcast_valid && (net_in_ready === 1'b1)) begin
      int latency;
      latency = cycle - last_accept;
      if (latency > step_max) step_max = latency;
      if (latency < step_min) step_min = latency;
    end
  end

  // one sum from four partials
  function automatic logic [31:0] random_word();
    return {1'($urandom_range(1)), 8'($urandom_range(134, 118)), 23'($urandom)};
  endfunction

  task automatic queue_sum(input logic [1:0] tag, input logic [31:0] value);
    logic [31:0] part [TILES];
    for (int tile = 0; tile < TILES; tile++) part[tile] = random_word();
    part[0] = value;
    for (int tile = 0; tile < TILES; tile++) partials[tile].push_back({(tile == 0) ? tag : 2'($urandom_range(3)), part[tile]});
    expected_sums.push_back({tag, add(add(part[0], part[1]), add(part[2], part[3]))});
  endtask

  task automatic wait_idle();
    int quiet;
    quiet = 0;
    while (quiet < 40) begin
      @(posedge clk);
      if ((partials[0].size() == 0) && (returns.size() == 0) && !net_in_valid && !net_out_valid &&
          (bcast_fifo[0].size() == 0) && (expected_bcast[0].size() == 0) && net_in_ready) begin
        quiet++;
      end else begin
        quiet = 0;
      end
    end
  endtask

  // ring access to the partition's node at hop 0
  logic [7:0] reply [6];

  task automatic ring_frame(input logic write, input logic [5:0] address, input logic [31:0] data);
    logic [7:0] bytes [6];
    bytes[0] = 8'd0;
    bytes[1] = {write, 1'b0, address};
    for (int index = 0; index < 4; index++) bytes[2 + index] = data[8*index +: 8];
    fork
      begin
        for (int index = 0; index < 6; index++) begin
          @(negedge ring_clk);
          ring_in_data = bytes[index];
          ring_in_frame = (index == 0);
        end
        @(negedge ring_clk);
        ring_in_frame = 1'b0;
      end
      begin
        @(posedge ring_clk iff ring_out_frame);
        reply[0] = ring_out_data;
        for (int index = 1; index < 6; index++) begin
          @(posedge ring_clk);
          reply[index] = ring_out_data;
        end
      end
    join
  endtask

  function automatic logic [31:0] reply_word();
    return {reply[5], reply[4], reply[3], reply[2]};
  endfunction

  task automatic check(input string what, input logic [31:0] seen, input logic [31:0] expected);
    if (seen !== expected) begin
      $display("ERROR %s: got %h, expected %h", what, seen, expected);
      errors++;
    end
  endtask

  task automatic core_reset();
    @(posedge clk);
    rst_n <= 1'b0;
    repeat (5) @(posedge clk);
    for (int tile = 0; tile < TILES; tile++) begin
      partials[tile].delete();
      expected_bcast[tile].delete();
    end
    expected_sums.delete();
    returns.delete();
    return_due.delete();
    last_partial_cycle.delete();
    numerator_model = '0;
    sums_out = 0;
    rst_n <= 1'b1;
  endtask

  initial begin
    $display("reduction_tb: reset");
    repeat (3) @(posedge ring_clk);
    ring_rst_n = 1'b1;
    @(posedge clk);
    rst_n <= 1'b1;
    @(posedge clk);
    #0.1ns;
    if (net_in_ready !== 1'b1) begin
      $display("ERROR net_in_ready low in the second cycle after reset");
      errors++;
    end

    $display("reduction_tb: one sum of each tag, timed");
    return_delay_max = 0;
    queue_sum(TAG_KEEP, 32'h4040_0000);
    wait_idle();
    queue_sum(TAG_ALPHA, 32'h3fc0_0000);
    wait_idle();
    queue_sum(TAG_BETA, 32'h4100_0000);
    wait_idle();
    queue_sum(TAG_BROADCAST, 32'h3f80_0000);
    wait_idle();
    $display("reduction_tb: partition reduce latency %0d to %0d edges, step latency %0d to %0d edges",
             reduce_min, reduce_max, step_min, step_max);
    if (reduce_max != 6) begin
      $display("ERROR partition reduce latency %0d, built for 6", reduce_max);
      errors++;
    end

    $display("reduction_tb: numerator through the ring");
    repeat (30) @(posedge ring_clk);
    ring_frame(1'b0, 6'h05, 32'h0);
    check("SNAPSHOT1 holds N", reply_word(), numerator_model);
    ring_frame(1'b0, 6'h00, 32'h0);
    check("ID", reply_word(), {16'h0, REVISION, NODE_REDUCTION});
    ring_frame(1'b1, 6'h02, 32'h1);
    repeat (8) @(posedge ring_clk);
    numerator_model = '0;
    ring_frame(1'b0, 6'h05, 32'h0);
    check("SNAPSHOT1 after clear", reply_word(), 32'h0);
    ring_frame(1'b0, 6'h04, 32'h0);
    check("SNAPSHOT0 idle", reply_word(), 32'h0);
    queue_sum(TAG_ALPHA, 32'h4000_0000);
    wait_idle();

    $display("reduction_tb: back-to-back sums, all ready");
    send_percent = 100;
    ready_percent = 100;
    pop_percent = 100;
    return_delay_max = 3;
    for (int index = 0; index < 40; index++) queue_sum(2'($urandom_range(3)), random_word());
    wait_idle();

    $display("reduction_tb: random traffic and stalls");
    send_percent = 60;
    ready_percent = 30;
    pop_percent = 20;
    return_delay_max = 20;
    for (int index = 0; index < 200; index++) queue_sum(2'($urandom_range(3)), random_word());
    wait_idle();

    $display("reduction_tb: core reset in mid-traffic");
    send_percent = 80;
    ready_percent = 50;
    pop_percent = 50;
    for (int index = 0; index < 30; index++) queue_sum(2'($urandom_range(3)), random_word());
    repeat (60) @(posedge clk);
    core_reset();
    @(posedge clk);
    #0.1ns;
    if (net_in_ready !== 1'b1) begin
      $display("ERROR net_in_ready low in the second cycle after reset");
      errors++;
    end
    for (int index = 0; index < 30; index++) queue_sum(2'($urandom_range(3)), random_word());
    wait_idle();

    $display("reduction_tb: %0d sums, %0d broadcasts, reduce %0d to %0d, step %0d to %0d",
             total_sums, bcast_count, reduce_min, reduce_max, step_min, step_max);
    for (int tile = 0; tile < TILES; tile++) begin
      if (expected_bcast[tile].size() != 0) begin
        $display("ERROR tile %0d still expects %0d broadcasts", tile, expected_bcast[tile].size());
        errors++;
      end
    end
    if (errors == 0) begin
      $display("reduction_tb: PASS");
    end else begin
      $display("reduction_tb: FAIL, %0d errors", errors);
      $fatal(1, "reduction_tb failed");
    end
    $finish;
  end

  initial begin
    #2ms;
    $fatal(1, "reduction_tb: time-out");
  end

endmodule
