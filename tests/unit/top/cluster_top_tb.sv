// Cluster top smoke test: load and unload engine, ring, network path
`timescale 1ns / 1ps
module cluster_top_tb;

  import lepe_pkg::*;

  logic         clk = 1'b0;
  logic         ring_clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         ring_rst_n = 1'b0;
  logic [7:0]   scan_out;
  logic         scan_ring_out;
  logic [127:0] dma_in_tdata = '0;
  logic         dma_in_tvalid = 1'b0;
  logic         dma_in_tready;
  logic         dma_in_tlast = 1'b0;
  logic [127:0] dma_out_tdata;
  logic         dma_out_tvalid;
  logic         dma_out_tready = 1'b0;
  logic         dma_out_tlast;
  logic [33:0]  red_out_data;
  logic         red_out_valid;
  logic         red_out_ready = 1'b0;
  logic [33:0]  red_in_data = '0;
  logic         red_in_valid = 1'b0;
  logic         red_in_ready;
  logic [7:0]   ring_in_data = '0;
  logic         ring_in_frame = 1'b0;
  logic [7:0]   ring_out_data;
  logic         ring_out_frame;
  logic [9:0][33:0] link_tx_data;
  logic [9:0]   link_tx_valid;
  logic [9:0]   link_rx_credit;

  always #0.5555ns clk = !clk;
  always #10ns ring_clk = !ring_clk;

  cluster u_dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .ring_clk         (ring_clk),
    .ring_rst_n       (ring_rst_n),
    .scan_en          (1'b0),
    .scan_in          (8'd0),
    .scan_out         (scan_out),
    .scan_ring_in     (1'b0),
    .scan_ring_out    (scan_ring_out),
    .dma_in_tdata     (dma_in_tdata),
    .dma_in_tvalid    (dma_in_tvalid),
    .dma_in_tready    (dma_in_tready),
    .dma_in_tlast     (dma_in_tlast),
    .dma_out_tdata    (dma_out_tdata),
    .dma_out_tvalid   (dma_out_tvalid),
    .dma_out_tready   (dma_out_tready),
    .dma_out_tlast    (dma_out_tlast),
    .red_out_data     (red_out_data),
    .red_out_valid    (red_out_valid),
    .red_out_ready    (red_out_ready),
    .red_in_data      (red_in_data),
    .red_in_valid     (red_in_valid),
    .red_in_ready     (red_in_ready),
    .link_w_tx_data   (link_tx_data[0]),
    .link_w_tx_valid  (link_tx_valid[0]),
    .link_w_tx_credit (1'b0),
    .link_w_rx_data   (34'd0),
    .link_w_rx_valid  (1'b0),
    .link_w_rx_credit (link_rx_credit[0]),
    .link_e_tx_data   (link_tx_data[1]),
    .link_e_tx_valid  (link_tx_valid[1]),
    .link_e_tx_credit (1'b0),
    .link_e_rx_data   (34'd0),
    .link_e_rx_valid  (1'b0),
    .link_e_rx_credit (link_rx_credit[1]),
    .link_n0_tx_data  (link_tx_data[2]),
    .link_n0_tx_valid (link_tx_valid[2]),
    .link_n0_tx_credit(1'b0),
    .link_n0_rx_data  (34'd0),
    .link_n0_rx_valid (1'b0),
    .link_n0_rx_credit(link_rx_credit[2]),
    .link_n1_tx_data  (link_tx_data[3]),
    .link_n1_tx_valid (link_tx_valid[3]),
    .link_n1_tx_credit(1'b0),
    .link_n1_rx_data  (34'd0),
    .link_n1_rx_valid (1'b0),
    .link_n1_rx_credit(link_rx_credit[3]),
    .link_n2_tx_data  (link_tx_data[4]),
    .link_n2_tx_valid (link_tx_valid[4]),
    .link_n2_tx_credit(1'b0),
    .link_n2_rx_data  (34'd0),
    .link_n2_rx_valid (1'b0),
    .link_n2_rx_credit(link_rx_credit[4]),
    .link_n3_tx_data  (link_tx_data[5]),
    .link_n3_tx_valid (link_tx_valid[5]),
    .link_n3_tx_credit(1'b0),
    .link_n3_rx_data  (34'd0),
    .link_n3_rx_valid (1'b0),
    .link_n3_rx_credit(link_rx_credit[5]),
    .link_s0_tx_data  (link_tx_data[6]),
    .link_s0_tx_valid (link_tx_valid[6]),
    .link_s0_tx_credit(1'b0),
    .link_s0_rx_data  (34'd0),
    .link_s0_rx_valid (1'b0),
    .link_s0_rx_credit(link_rx_credit[6]),
    .link_s1_tx_data  (link_tx_data[7]),
    .link_s1_tx_valid (link_tx_valid[7]),
    .link_s1_tx_credit(1'b0),
    .link_s1_rx_data  (34'd0),
    .link_s1_rx_valid (1'b0),
    .link_s1_rx_credit(link_rx_credit[7]),
    .link_s2_tx_data  (link_tx_data[8]),
    .link_s2_tx_valid (link_tx_valid[8]),
    .link_s2_tx_credit(1'b0),
    .link_s2_rx_data  (34'd0),
    .link_s2_rx_valid (1'b0),
    .link_s2_rx_credit(link_rx_credit[8]),
    .link_s3_tx_data  (link_tx_data[9]),
    .link_s3_tx_valid (link_tx_valid[9]),
    .link_s3_tx_credit(1'b0),
    .link_s3_rx_data  (34'd0),
    .link_s3_rx_valid (1'b0),
    .link_s3_rx_credit(link_rx_credit[9]),
    .ring_in_data     (ring_in_data),
    .ring_in_frame    (ring_in_frame),
    .ring_out_data    (ring_out_data),
    .ring_out_frame   (ring_out_frame)
  );

  int errors = 0;
  int cycle = 0;
  int ready_percent = 100;

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  task automatic check(input string what, input logic [127:0] seen, input logic [127:0] expected);
    if (seen !== expected) begin
      $display("ERROR %s: got %h, expected %h", what, seen, expected);
      errors++;
    end
  endtask

  // DMA load stream, one beat a cycle while ready
  logic [128:0] in_beats [$];

  always @(posedge clk) begin
    if (dma_in_tvalid && dma_in_tready) begin
      void'(in_beats.pop_front());
    end
  end

  always @(negedge clk) begin
    if (in_beats.size() > 0) begin
      dma_in_tvalid <= 1'b1;
      {dma_in_tlast, dma_in_tdata} <= in_beats[0];
    end else begin
      dma_in_tvalid <= 1'b0;
    end
  end

  // DMA unload stream, with a random ready
  logic [128:0] out_beats [$];
  logic         reset_seen = 1'b0;

  // valids clear at the first edge of a synchronous reset
  always @(posedge clk) begin
    reset_seen <= !u_dut.top_rst_n;
  end

  always @(posedge clk) begin
    if (dma_out_tvalid && dma_out_tready) begin
      out_beats.push_back({dma_out_tlast, dma_out_tdata});
    end
    if (reset_seen && !u_dut.top_rst_n && dma_out_tvalid) begin
      $display("ERROR dma_out_tvalid during reset");
      errors++;
    end
  end

  always @(negedge clk) begin
    dma_out_tready <= ($urandom_range(99) < ready_percent);
  end

  function automatic logic [127:0] header(input logic [3:0] command, input logic [3:0] mask,
                                          input logic [9:0] address, input logic [15:0] length);
    return {80'd0, length, 6'd0, address, 8'd0, mask, command};
  endfunction

  task automatic send(input logic [127:0] data, input logic last);
    in_beats.push_back({last, data});
  endtask

  task automatic wait_beats(input int count);
    int waited;
    waited = 0;
    while ((out_beats.size() < count) && (waited < 5000)) begin
      @(posedge clk);
      waited++;
    end
    repeat (20) @(posedge clk);
    if (out_beats.size() != count) begin
      $display("ERROR expected %0d beats on dma_out, got %0d", count, out_beats.size());
      errors++;
    end
  endtask

  // operand store image kept by the test, one word per tile and address
  logic [31:0] omem_image [4][1024];

  task automatic load_omem(input logic [3:0] mask, input logic [9:0] address, input int count);
    send(header(CMD_LOAD_OMEM, mask, address, 16'd0), 1'b0);
    for (int beat = 0; beat < count; beat++) begin
      logic [127:0] data;
      data = {$urandom, $urandom, $urandom, $urandom};
      for (int tile = 0; tile < 4; tile++) begin
        if (mask[tile]) omem_image[tile][address + beat] = data[32*tile +: 32];
      end
      send(data, beat == count - 1);
    end
  endtask

  task automatic unload_check(input logic [3:0] mask, input logic [9:0] address, input int count);
    out_beats.delete();
    send(header(CMD_UNLOAD_OMEM, mask, address, 16'(count)), 1'b1);
    wait_beats(count);
    for (int beat = 0; beat < out_beats.size(); beat++) begin
      logic [128:0] expected;
      expected[128] = (beat == count - 1);
      for (int tile = 0; tile < 4; tile++) begin
        expected[32*tile +: 32] = mask[tile] ? omem_image[tile][address + beat] : 32'd0;
      end
      check($sformatf("unload beat %0d", beat), out_beats[beat], expected);
    end
  endtask

  task automatic wait_reply(input logic [3:0] mask, input logic [3:0] expected_halted);
    out_beats.delete();
    send(header(CMD_WAIT, mask, 10'd0, 16'd0), 1'b1);
    wait_beats(1);
    if (out_beats.size() > 0) begin
      check("WAIT reply", out_beats[0], {1'b1, 124'd0, expected_halted});
    end
  endtask

  // control words
  function automatic logic [63:0] control_word(input logic [3:0] opcode, input logic [10:0] destination,
                                               input logic [10:0] source_a, input logic [10:0] source_b,
                                               input logic [10:0] source_c);
    return {opcode, 3'd0, destination, source_a, source_b, source_c, 13'd0};
  endfunction

  localparam logic [10:0] SOURCE_ZERO = 11'h408;
  localparam logic [10:0] SOURCE_ONE = 11'h409;
  localparam logic [10:0] NO_WRITE = 11'h40F;

  task automatic load_program(input logic [63:0] words [$]);
    send(header(CMD_LOAD_CMEM, 4'hF, 10'd0, 16'd0), 1'b0);
    for (int index = 0; index < words.size(); index++) begin
      send({4{words[index][31:0]}}, 1'b0);
      send({4{words[index][63:32]}}, index == words.size() - 1);
    end
  endtask

  // ring frames to the node at a given hop
  logic [7:0] reply [6];

  task automatic ring_frame(input logic [7:0] hop, input logic write, input logic [5:0] address,
                            input logic [31:0] data);
    logic [7:0] bytes [6];
    bytes[0] = hop;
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

  // network model: returns each sum with the tag the test chooses
  logic [1:0]  return_tag = TAG_BROADCAST;
  logic [31:0] sums_seen [$];
  int          red_out_edge = 0;
  int          red_in_edge = 0;
  int          bcast_edge = 0;
  int          psum_edge = 0;

  always @(posedge clk) begin
    if (red_out_valid && red_out_ready) begin
      sums_seen.push_back(red_out_data[31:0]);
    end
    if (red_out_valid && (red_out_edge == 0)) begin
      red_out_edge = cycle - 1;
    end
    if (red_in_valid && red_in_ready) begin
      red_in_edge = cycle;
    end
    if (u_dut.bcast_valid) begin
      bcast_edge = cycle;
    end
    // the edge that loaded the last partial of the sum
    if (|u_dut.psum_valid) begin
      psum_edge = cycle - 1;
    end
  end

  always @(negedge clk) begin
    red_out_ready <= 1'b1;
  end

  task automatic return_sum(input logic [1:0] tag, input logic [31:0] value);
    @(negedge clk);
    red_in_valid = 1'b1;
    red_in_data = {tag, value};
    @(posedge clk iff red_in_ready);
    @(negedge clk);
    red_in_valid = 1'b0;
  endtask

  initial begin
    logic [63:0] words [$];
    int edges;

    $display("cluster_top_tb: reset from the pins");
    // hold both resets until they have passed the ring's reset pipeline
    repeat (8) @(posedge ring_clk);
    #3ns;
    ring_rst_n = 1'b1;
    rst_n = 1'b1;
    edges = 0;
    while (!dma_in_tready) begin
      @(posedge clk);
      edges++;
    end
    $display("cluster_top_tb: dma_in_tready after %0d edges", edges);
    if ((edges < 4) || (edges > 5)) begin
      $display("ERROR reset released after %0d edges", edges);
      errors++;
    end
    if (red_in_ready !== 1'b1) begin
      $display("ERROR red_in_ready low in the first cycle after reset");
      errors++;
    end
    repeat (10) @(posedge clk);
    if ($isunknown({dma_in_tready, dma_out_tvalid, dma_out_tlast, red_out_valid, red_in_ready,
                    link_tx_valid, link_rx_credit, ring_out_frame, scan_out, scan_ring_out})) begin
      $display("ERROR control output unknown after reset");
      errors++;
    end

    $display("cluster_top_tb: ring IDs at hops 0 to 5");
    repeat (4) @(posedge ring_clk);
    ring_frame(8'd0, 1'b0, 6'h00, 32'h0);
    check("top ID", reply_word(), {16'h0, REVISION, NODE_TOP});
    for (int hop = 1; hop <= 4; hop++) begin
      ring_frame(8'(hop), 1'b0, 6'h00, 32'h0);
      check($sformatf("tile ID at hop %0d", hop), reply_word(), {16'h0, REVISION, NODE_TILE});
    end
    ring_frame(8'd5, 1'b0, 6'h00, 32'h0);
    check("reduction ID", reply_word(), {16'h0, REVISION, NODE_REDUCTION});
    ring_frame(8'd6, 1'b0, 6'h00, 32'h1234_5678);
    check("frame past the last node not taken", reply[1][6], 1'b0);
    check("hop count leaving the cluster", reply[0], 8'd0);
    ring_frame(8'd0, 1'b0, 6'h04, 32'h0);
    check("top SNAPSHOT0 after reset", reply_word(), 32'h0000_000F);

    $display("cluster_top_tb: load and unload, every mask");
    ready_percent = 100;
    load_omem(4'hF, 10'h010, 8);
    unload_check(4'hF, 10'h010, 8);
    load_omem(4'b0101, 10'h210, 5);
    unload_check(4'b0101, 10'h210, 5);
    unload_check(4'b1010, 10'h210, 5);
    load_omem(4'b1000, 10'h3FF, 1);
    unload_check(4'hF, 10'h3FF, 1);

    $display("cluster_top_tb: unload against a random ready");
    ready_percent = 25;
    load_omem(4'hF, 10'h100, 40);
    unload_check(4'hF, 10'h100, 40);
    ready_percent = 3;
    unload_check(4'hF, 10'h108, 20);
    ready_percent = 100;

    $display("cluster_top_tb: length 0, ignored commands and trailing beats");
    out_beats.delete();
    send(header(CMD_UNLOAD_OMEM, 4'hF, 10'h010, 16'd0), 1'b1);
    send(header(4'd7, 4'hF, 10'h010, 16'd3), 1'b0);
    send({4{32'hdead_beef}}, 1'b0);
    send({4{32'hdead_beef}}, 1'b1);
    send(header(CMD_START, 4'h0, 10'h0, 16'd0), 1'b0);
    send({4{32'hdead_beef}}, 1'b1);
    repeat (50) @(posedge clk);
    check("beats from length 0", out_beats.size(), 0);
    unload_check(4'hF, 10'h010, 2);

    $display("cluster_top_tb: WAIT with every tile halted");
    wait_reply(4'hF, 4'hF);

    $display("cluster_top_tb: start, wait, reduce and broadcast");
    words.push_back(control_word(OP_FMA, 11'h504, SOURCE_ONE, SOURCE_ONE, SOURCE_ZERO));
    words.push_back(control_word(OP_HALT, NO_WRITE, SOURCE_ZERO, SOURCE_ZERO, SOURCE_ZERO));
    load_program(words);
    red_out_edge = 0;
    send(header(CMD_START, 4'hF, 10'd0, 16'd0), 1'b1);
    wait_reply(4'hF, 4'hF);
    repeat (40) @(posedge clk);
    if (sums_seen.size() != 1) begin
      $display("ERROR expected one network sum, got %0d", sums_seen.size());
      errors++;
    end else begin
      check("network sum", sums_seen[0], 32'h4080_0000);
      check("network tag", red_out_data[33:32], TAG_KEEP);
    end
    // counted to the first edge that samples red_out_valid high
    $display("cluster_top_tb: FIGURE reduce_cycles %0d", red_out_edge + 1 - psum_edge);
    return_sum(TAG_KEEP, 32'h4080_0000);
    repeat (30) @(posedge clk);
    return_sum(TAG_ALPHA, 32'h4000_0000);
    repeat (30) @(posedge clk);
    // counted to the edge that writes the tiles' broadcast FIFOs
    $display("cluster_top_tb: FIGURE step_cycles %0d", bcast_edge - red_in_edge);
    check("step size", u_dut.bcast_data, 32'h4000_0000);
    repeat (20) @(posedge ring_clk);
    ring_frame(8'd5, 1'b0, 6'h05, 32'h0);
    check("numerator through the ring", reply_word(), 32'h4080_0000);

    $display("cluster_top_tb: ring reset alone in mid-unload");
    ready_percent = 20;
    fork
      unload_check(4'hF, 10'h100, 30);
      begin
        repeat (2) @(posedge ring_clk);
        ring_rst_n = 1'b0;
        repeat (8) @(posedge ring_clk);
        ring_rst_n = 1'b1;
      end
    join
    ready_percent = 100;
    repeat (20) @(posedge ring_clk);
    ring_frame(8'd3, 1'b0, 6'h00, 32'h0);
    check("tile ID after a ring reset", reply_word(), {16'h0, REVISION, NODE_TILE});
    ring_frame(8'd0, 1'b0, 6'h04, 32'h0);
    check("top SNAPSHOT0 after a ring reset", reply_word(), 32'h0000_000F);

    $display("cluster_top_tb: core reset in mid-unload");
    ready_percent = 0;
    out_beats.delete();
    send(header(CMD_UNLOAD_OMEM, 4'hF, 10'h100, 16'd30), 1'b1);
    repeat (40) @(posedge clk);
    rst_n = 1'b0;
    in_beats.delete();
    repeat (10) @(posedge clk);
    if (dma_out_tvalid || dma_in_tready || red_in_ready || red_out_valid || (|link_tx_valid) || (|link_rx_credit)) begin
      $display("ERROR ports active in reset");
      errors++;
    end
    #0.3ns;
    rst_n = 1'b1;
    repeat (8) @(posedge clk);
    ready_percent = 100;
    repeat (20) @(posedge clk);
    check("beats after reset", out_beats.size(), 0);
    unload_check(4'hF, 10'h100, 4);

    if (errors == 0) begin
      $display("cluster_top_tb: PASS");
    end else begin
      $display("cluster_top_tb: FAIL, %0d errors", errors);
      $fatal(1, "cluster_top_tb failed");
    end
    $finish;
  end

  initial begin
    #3ms;
    $fatal(1, "cluster_top_tb: time-out");
  end

endmodule
