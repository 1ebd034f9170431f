// PE tile smoke test

module tile_smoke_tb;

  import lepe_pkg::*;

  localparam logic [31:0] F_ZERO = 32'h0000_0000;
  localparam logic [31:0] F_HALF = 32'h3F00_0000;
  localparam logic [31:0] F_ONE = 32'h3F80_0000;
  localparam logic [31:0] F_TWO = 32'h4000_0000;
  localparam logic [31:0] F_THREE = 32'h4040_0000;
  localparam logic [31:0] F_FOUR = 32'h4080_0000;
  localparam logic [31:0] F_FIVE = 32'h40A0_0000;
  localparam logic [31:0] F_SIX = 32'h40C0_0000;
  localparam logic [31:0] F_SEVEN = 32'h40E0_0000;
  localparam logic [31:0] F_EIGHT = 32'h4100_0000;
  localparam logic [31:0] F_FOURTEEN_HALF = 32'h4168_0000;
  localparam logic [31:0] F_FIFTEEN = 32'h4170_0000;

  localparam int UNLOAD_LATENCY = 3;

  logic         clk = 1'b0;
  logic         ring_clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         ring_rst_n = 1'b0;
  logic [7:0]   scan_out;
  logic         scan_ring_out;
  logic [7:0]   ring_in_data = '0;
  logic         ring_in_frame = 1'b0;
  logic [7:0]   ring_out_data;
  logic         ring_out_frame;

  logic [3:0][33:0] tx_data;
  logic [3:0]       tx_valid;
  logic [3:0]       tx_credit = '0;
  logic [3:0][33:0] rx_data = '0;
  logic [3:0]       rx_valid = '0;
  logic [3:0]       rx_credit;

  logic         load_in_valid = 1'b0;
  logic         load_in_header = 1'b0;
  logic [127:0] load_in_data = '0;
  logic         load_out_valid;
  logic         load_out_header;
  logic [127:0] load_out_data;
  logic [3:0]   unload_out_valid;
  logic [127:0] unload_out_data;
  logic [3:0]   unload_out_halted;
  logic [33:0]  psum_data;
  logic         psum_valid;
  logic [31:0]  bcast_data = '0;
  logic         bcast_valid = 1'b0;
  logic         bcast_credit;

  int           errors = 0;
  int           checks = 0;
  int           edge_count = 0;
  int           rx_credit_count [4];
  int           bcast_credit_count = 0;
  int           read_edges [$];
  logic [31:0]  unloaded [$];
  logic [33:0]  link_e_words [$];
  logic [33:0]  psum_words [$];
  bit           unloading = 1'b0;

  pe_tile dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .ring_clk         (ring_clk),
    .ring_rst_n       (ring_rst_n),
    .scan_en          (1'b0),
    .scan_in          (8'd0),
    .scan_out         (scan_out),
    .scan_ring_in     (1'b0),
    .scan_ring_out    (scan_ring_out),
    .ring_in_data     (ring_in_data),
    .ring_in_frame    (ring_in_frame),
    .ring_out_data    (ring_out_data),
    .ring_out_frame   (ring_out_frame),
    .link_w_tx_data   (tx_data[0]),
    .link_w_tx_valid  (tx_valid[0]),
    .link_w_tx_credit (tx_credit[0]),
    .link_w_rx_data   (rx_data[0]),
    .link_w_rx_valid  (rx_valid[0]),
    .link_w_rx_credit (rx_credit[0]),
    .link_e_tx_data   (tx_data[1]),
    .link_e_tx_valid  (tx_valid[1]),
    .link_e_tx_credit (tx_credit[1]),
    .link_e_rx_data   (rx_data[1]),
    .link_e_rx_valid  (rx_valid[1]),
    .link_e_rx_credit (rx_credit[1]),
    .link_n_tx_data   (tx_data[2]),
    .link_n_tx_valid  (tx_valid[2]),
    .link_n_tx_credit (tx_credit[2]),
    .link_n_rx_data   (rx_data[2]),
    .link_n_rx_valid  (rx_valid[2]),
    .link_n_rx_credit (rx_credit[2]),
    .link_s_tx_data   (tx_data[3]),
    .link_s_tx_valid  (tx_valid[3]),
    .link_s_tx_credit (tx_credit[3]),
    .link_s_rx_data   (rx_data[3]),
    .link_s_rx_valid  (rx_valid[3]),
    .link_s_rx_credit (rx_credit[3]),
    .load_in_valid    (load_in_valid),
    .load_in_header   (load_in_header),
    .load_in_data     (load_in_data),
    .load_out_valid   (load_out_valid),
    .load_out_header  (load_out_header),
    .load_out_data    (load_out_data),
    .unload_in_valid  (4'd0),
    .unload_in_data   (128'd0),
    .unload_in_halted (4'd0),
    .unload_out_valid (unload_out_valid),
    .unload_out_data  (unload_out_data),
    .unload_out_halted(unload_out_halted),
    .psum_data        (psum_data),
    .psum_valid       (psum_valid),
    .psum_credit      (1'b0),
    .bcast_data       (bcast_data),
    .bcast_valid      (bcast_valid),
    .bcast_credit     (bcast_credit)
  );

  always #0.5555 clk = !clk;
  always #10 ring_clk = !ring_clk;

  // operand fields
  function automatic logic [10:0] memory(input int address);
    return {1'b0, 10'(address)};
  endfunction

  function automatic logic [10:0] port(input logic [3:0] code, input logic [1:0] tag = 2'd0);
    return {1'b1, tag, 4'd0, code};
  endfunction

  function automatic logic [63:0] control(input logic [3:0] opcode, input logic [2:0] flags,
                                          input logic [10:0] destination, input logic [10:0] a,
                                          input logic [10:0] b, input logic [10:0] c);
    return {opcode, flags, destination, a, b, c, 13'd0};
  endfunction

  function automatic logic [127:0] header(input logic [3:0] command, input int address, input int length = 0);
    return {80'd0, 16'(length), 6'd0, 10'(address), 8'd0, 4'b0001, command};
  endfunction

  // load wave beats
  task automatic beat(input logic is_header, input logic [127:0] data);
    @(negedge clk);
    load_in_valid = 1'b1;
    load_in_header = is_header;
    load_in_data = data;
  endtask

  task automatic idle(input int cycles = 1);
    repeat (cycles) begin
      @(negedge clk);
      load_in_valid = 1'b0;
      load_in_header = 1'b0;
      load_in_data = '0;
    end
  endtask

  task automatic check(input string name, input logic [127:0] seen, input logic [127:0] expected);
    checks++;
    if (seen !== expected) begin
      errors++;
      $display("FAIL %s: seen %h, expected %h", name, seen, expected);
    end else begin
      $display("ok   %s: %h", name, seen);
    end
  endtask

  // Read one ring register of the tile, which is the target at hop 0.
  task automatic ring_read(input logic [5:0] address, output logic [31:0] value);
    logic [7:0] frame [6];
    frame = '{8'd0, {2'b00, address}, 8'd0, 8'd0, 8'd0, 8'd0};
    fork
      begin
        for (int index = 0; index < 6; index++) begin
          @(negedge ring_clk);
          ring_in_frame = (index == 0);
          ring_in_data = frame[index];
        end
        @(negedge ring_clk);
        ring_in_frame = 1'b0;
        ring_in_data = '0;
      end
      begin
        @(posedge ring_clk iff ring_out_frame);
        for (int index = 1; index < 6; index++) begin
          @(posedge ring_clk);
          frame[index] = ring_out_data;
        end
      end
    join
    check("ring frame taken", 128'(frame[1][6]), 128'd1);
    value = {frame[5], frame[4], frame[3], frame[2]};
  endtask

  // monitors
  always @(posedge clk) begin
    edge_count <= edge_count + 1;
    for (int link = 0; link < 4; link++) begin
      if (rx_credit[link]) begin
        rx_credit_count[link] <= rx_credit_count[link] + 1;
      end
    end
    if (bcast_credit) begin
      bcast_credit_count <= bcast_credit_count + 1;
    end
    if (tx_valid[1]) begin
      link_e_words.push_back(tx_data[1]);
    end
    if (psum_valid) begin
      psum_words.push_back(psum_data);
    end
    if (unloading && load_in_valid && !load_in_header) begin
      read_edges.push_back(edge_count);
    end
    if (unload_out_valid[0]) begin
      if (read_edges.size() == 0) begin
        errors++;
        $display("FAIL unload word without a read beat");
      end else begin
        checks++;
        if (edge_count - read_edges[0] != UNLOAD_LATENCY) begin
          errors++;
          $display("FAIL unload latency %0d, expected %0d", edge_count - read_edges[0], UNLOAD_LATENCY);
        end
        void'(read_edges.pop_front());
      end
      unloaded.push_back(unload_out_data[31:0]);
    end
  end

  logic [63:0] program_words [15];
  logic [31:0] operand_words [10];
  int          wait_cycles;
  logic [31:0] ring_value;

  initial begin
    for (int link = 0; link < 4; link++) begin
      rx_credit_count[link] = 0;
    end

    program_words[0] = control(OP_FMA, 3'b000, memory(3), memory(0), memory(1), memory(2));
    program_words[1] = control(OP_FMA, 3'b000, port(PORT_LINK_E, 2'd1), memory(0), memory(256), port(PORT_ZERO));
    program_words[2] = control(OP_FMA, 3'b000, port(PORT_PSUM, 2'd2), port(PORT_LINK_W), port(PORT_ONE), port(PORT_ZERO));
    program_words[3] = control(OP_FMA, 3'b000, memory(5), memory(0), memory(1), memory(2));
    program_words[4] = control(OP_DIV, 3'b000, memory(6), memory(256), memory(0), port(PORT_ZERO));
    program_words[5] = control(OP_NOP, 3'b000, port(PORT_NONE), port(PORT_ZERO), port(PORT_ZERO), port(PORT_ZERO));
    program_words[6] = program_words[5];
    program_words[7] = program_words[5];
    program_words[8] = control(OP_FMA, 3'b100, memory(4), memory(3), memory(0), port(PORT_BCAST));
    program_words[9] = control(OP_FMAS, 3'b001, port(PORT_NONE), memory(0), port(PORT_ONE), port(PORT_ZERO));
    program_words[10] = control(OP_BRN, 3'b000, {2'b00, 9'd12}, port(PORT_ZERO), port(PORT_ZERO), port(PORT_ZERO));
    program_words[11] = control(OP_FMA, 3'b000, memory(7), port(PORT_ONE), port(PORT_ONE), port(PORT_ZERO));
    program_words[12] = control(OP_FMA, 3'b000, memory(8), port(PORT_ONE), port(PORT_ONE), port(PORT_ONE));
    program_words[13] = control(OP_FMA, 3'b000, memory(9), port(PORT_LINK_N), port(PORT_LINK_N), port(PORT_ZERO));
    program_words[14] = control(OP_HALT, 3'b000, port(PORT_NONE), port(PORT_ZERO), port(PORT_ZERO), port(PORT_ZERO));
    operand_words = '{F_TWO, F_THREE, F_ONE, F_ZERO, F_ZERO, F_ZERO, F_ZERO, F_ZERO, F_ZERO, F_ZERO};

    $display("reset");
    repeat (3) @(negedge ring_clk);
    ring_rst_n = 1'b1;
    repeat (4) @(negedge clk);
    rst_n = 1'b1;
    @(negedge clk);
    check("halted after reset", 128'(unload_out_halted[0]), 128'd1);

    $display("load omem");
    beat(1'b1, header(CMD_LOAD_OMEM, 0));
    for (int index = 0; index < 10; index++) begin
      beat(1'b0, {96'hdddd_dddd_cccc_cccc_bbbb_bbbb, operand_words[index]});
      if (index == 0) begin
        check("load_out header, mask shifted", load_out_data, {header(CMD_LOAD_OMEM, 0)} & ~128'hf0);
        check("load_out header flag", 128'(load_out_header), 128'd1);
      end else if (index == 1) begin
        check("load_out data, lanes shifted", load_out_data, 128'h0000_0000_dddd_dddd_cccc_cccc_bbbb_bbbb);
      end
    end
    beat(1'b1, header(CMD_LOAD_OMEM, 256));
    beat(1'b0, {96'd0, F_FOUR});
    idle();

    $display("load cmem");
    beat(1'b1, header(CMD_LOAD_CMEM, 0));
    for (int index = 0; index < 15; index++) begin
      beat(1'b0, {96'd0, program_words[index][31:0]});
      beat(1'b0, {96'd0, program_words[index][63:32]});
    end
    idle();

    $display("queue link and broadcast words");
    @(negedge clk);
    rx_valid[0] = 1'b1;
    rx_data[0] = {2'd3, F_SIX};
    rx_valid[2] = 1'b1;
    rx_data[2] = {2'd0, F_THREE};
    bcast_valid = 1'b1;
    bcast_data = F_HALF;
    @(negedge clk);
    rx_valid[0] = 1'b0;
    rx_data[2] = {2'd0, F_FIVE};
    bcast_valid = 1'b0;
    @(negedge clk);
    rx_valid[2] = 1'b0;

    $display("start");
    beat(1'b1, header(CMD_START, 0));
    idle(3);
    check("running after start", 128'(unload_out_halted[0]), 128'd0);
    wait_cycles = 0;
    while (!unload_out_halted[0] && (wait_cycles < 500)) begin
      @(negedge clk);
      wait_cycles++;
    end
    check("halted after program", 128'(unload_out_halted[0]), 128'd1);
    $display("program ran %0d cycles", wait_cycles);

    $display("unload omem 3 to 9");
    unloading = 1'b1;
    beat(1'b1, header(CMD_UNLOAD_OMEM, 3, 7));
    for (int index = 0; index < 7; index++) begin
      beat(1'b0, '0);
    end
    idle(6);
    unloading = 1'b0;

    check("unloaded words", 128'(unloaded.size()), 128'd7);
    if (unloaded.size() == 7) begin
      check("omem 3, FMA", 128'(unloaded[0]), 128'(F_SEVEN));
      check("omem 4, FMA with broadcast", 128'(unloaded[1]), 128'(F_FOURTEEN_HALF));
      check("omem 5, FMA with bank conflict", 128'(unloaded[2]), 128'(F_SEVEN));
      check("omem 6, DIV", 128'(unloaded[3]), 128'(F_TWO));
      check("omem 7, skipped by BRN", 128'(unloaded[4]), 128'(F_ZERO));
      check("omem 8, branch target", 128'(unloaded[5]), 128'(F_TWO));
      check("omem 9, two words of FIFO n", 128'(unloaded[6]), 128'(F_FIFTEEN));
    end
    check("link e words", 128'(link_e_words.size()), 128'd1);
    if (link_e_words.size() == 1) begin
      check("link e word", 128'(link_e_words[0]), 128'({2'd1, F_EIGHT}));
    end
    check("psum words", 128'(psum_words.size()), 128'd1);
    if (psum_words.size() == 1) begin
      check("psum word", 128'(psum_words[0]), 128'({2'd2, F_SIX}));
    end
    check("link w credits", 128'(rx_credit_count[0]), 128'd1);
    check("link n credits", 128'(rx_credit_count[2]), 128'd2);
    check("broadcast credits", 128'(bcast_credit_count), 128'd1);
    $display("ring snapshots");
    repeat (30) @(negedge ring_clk);
    ring_read(6'h04, ring_value);
    check("status: PC 14, sign set, halted", 128'(ring_value), 128'h000E_0003);
    ring_read(6'h05, ring_value);
    check("issued operations", 128'(ring_value), 128'd9);
    // Held cycles: bank conflicts 2 (word 0), 2 (word 3) and 1 (word 8),
    // a W write to a source bank 1 (words 4 and 9 each), the divide 25
    // and the branch behind the FMAS 6. Active cycles add one fetch cycle,
    // 14 issues and 5 cycles to drain the last result.
    ring_read(6'h06, ring_value);
    check("active cycles", 128'(ring_value), 128'd58);
    ring_read(6'h07, ring_value);
    check("held cycles", 128'(ring_value), 128'd38);

    $display("%0d passed, %0d failed", checks - errors, errors);
    if (errors != 0) begin
      $fatal(1, "tile smoke test failed");
    end
    $finish;
  end

endmodule
