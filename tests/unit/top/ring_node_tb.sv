// Ring node smoke test
`timescale 1ns / 1ps
module ring_node_tb;

  logic        clk = 1'b0;
  logic        ring_clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        ring_rst_n = 1'b0;
  logic [7:0]  ring_in_data = '0;
  logic        ring_in_frame = 1'b0;
  logic [7:0]  middle_data;
  logic        middle_frame;
  logic [7:0]  ring_out_data;
  logic        ring_out_frame;
  logic [127:0] snapshot;
  logic        command_valid;
  logic [3:0]  command_code;
  logic        control_enable;
  logic        top_command_valid;
  logic [3:0]  top_command_code;
  logic        top_control_enable;

  int          errors = 0;
  int          commands_taken = 0;
  logic [3:0]  last_code = '0;
  logic [7:0]  reply [6];

  always #0.5555ns clk = !clk;
  always #10ns ring_clk = !ring_clk;

  // hop 0: a top-like node, hop 1: a tile-like node
  ring_node #(
    .KIND       (lepe_pkg::NODE_TOP),
    .SNAPSHOTS  (1),
    .HAS_COMMAND(1'b0),
    .HAS_CONTROL(1'b0)
  ) u_first (
    .ring_clk      (ring_clk),
    .ring_rst_n    (ring_rst_n),
    .ring_in_data  (ring_in_data),
    .ring_in_frame (ring_in_frame),
    .ring_out_data (middle_data),
    .ring_out_frame(middle_frame),
    .clk           (clk),
    .rst_n         (rst_n),
    .snapshot      (32'h0000_0a5c),
    .command_valid (top_command_valid),
    .command_code  (top_command_code),
    .control_enable(top_control_enable)
  );

  ring_node #(
    .KIND       (lepe_pkg::NODE_TILE),
    .SNAPSHOTS  (4),
    .HAS_COMMAND(1'b1),
    .HAS_CONTROL(1'b1)
  ) u_second (
    .ring_clk      (ring_clk),
    .ring_rst_n    (ring_rst_n),
    .ring_in_data  (middle_data),
    .ring_in_frame (middle_frame),
    .ring_out_data (ring_out_data),
    .ring_out_frame(ring_out_frame),
    .clk           (clk),
    .rst_n         (rst_n),
    .snapshot      (snapshot),
    .command_valid (command_valid),
    .command_code  (command_code),
    .control_enable(control_enable)
  );

  // core-side counters
  always_ff @(posedge clk) begin
    if (command_valid) begin
      commands_taken <= commands_taken + 1;
      last_code <= command_code;
    end
    if (command_valid && !rst_n) begin
      $display("ERROR command_valid during core reset");
      errors <= errors + 1;
    end
    if (top_command_valid) begin
      $display("ERROR command from a node without COMMAND");
      errors <= errors + 1;
    end
  end

  always_ff @(posedge clk) begin
    snapshot[31:0] <= snapshot[31:0] + 32'd1;
  end

  initial begin
    snapshot = {32'h3333_3333, 32'h2222_2222, 32'h1111_1111, 32'h0};
  end

  task automatic check(input string what, input logic [31:0] seen, input logic [31:0] expected);
    if (seen !== expected) begin
      $display("ERROR %s: got %h, expected %h", what, seen, expected);
      errors++;
    end
  endtask

  // send one frame and collect the frame that leaves the second node
  task automatic frame(input logic [7:0] hop, input logic write, input logic [5:0] address,
                       input logic [31:0] data);
    logic [7:0] bytes [6];
    bytes[0] = hop;
    bytes[1] = {write, 1'b0, address};
    for (int index = 0; index < 4; index++) begin
      bytes[2 + index] = data[8*index +: 8];
    end
    fork
      begin
        for (int index = 0; index < 6; index++) begin
          @(negedge ring_clk);
          ring_in_data = bytes[index];
          ring_in_frame = (index == 0);
        end
        @(negedge ring_clk);
        ring_in_data = 8'h00;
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

  function automatic logic [31:0] reply_data();
    return {reply[5], reply[4], reply[3], reply[2]};
  endfunction

  task automatic read(input logic [7:0] hop, input logic [5:0] address, output logic [31:0] value);
    frame(hop, 1'b0, address, 32'h0);
    if (reply[1][6] !== 1'b1) begin
      $display("ERROR read of hop %0d address %0h not taken", hop, address);
      errors++;
    end
    value = reply_data();
  endtask

  task automatic write(input logic [7:0] hop, input logic [5:0] address, input logic [31:0] value);
    frame(hop, 1'b1, address, value);
    if (reply[1][6] !== 1'b1) begin
      $display("ERROR write of hop %0d address %0h not taken", hop, address);
      errors++;
    end
  endtask

  logic [31:0] value;
  int          commands_before;

  initial begin
    $display("ring_node_tb: reset");
    repeat (4) @(posedge ring_clk);
    ring_rst_n = 1'b1;
    rst_n = 1'b1;
    repeat (4) @(posedge ring_clk);

    $display("ring_node_tb: ID, hop count and done");
    read(8'd0, 6'h00, value);
    check("top ID", value, {16'h0, lepe_pkg::REVISION, lepe_pkg::NODE_TOP});
    read(8'd1, 6'h00, value);
    check("tile ID", value, {16'h0, lepe_pkg::REVISION, lepe_pkg::NODE_TILE});
    check("hop count out", {24'h0, reply[0]}, 32'h0);
    frame(8'd5, 1'b0, 6'h00, 32'hdead_beef);
    check("hop count 5 out", {24'h0, reply[0]}, 32'd3);
    check("untaken frame done", {31'h0, reply[1][6]}, 32'h0);
    check("untaken frame data", reply_data(), 32'hdead_beef);

    $display("ring_node_tb: missing registers and reset values");
    read(8'd1, 6'h08, value);
    check("missing address", value, 32'h0);
    read(8'd0, 6'h05, value);
    check("top SNAPSHOT1", value, 32'h0);
    read(8'd0, 6'h02, value);
    check("top COMMAND", value, 32'h0);
    read(8'd1, 6'h03, value);
    check("CONTROL reset", value, 32'h1);
    read(8'd1, 6'h01, value);
    check("STATUS reset", value, 32'h0);
    check("control_enable", {31'h0, control_enable}, 32'h1);

    $display("ring_node_tb: snapshots");
    repeat (12) @(posedge ring_clk);
    read(8'd1, 6'h05, value);
    check("SNAPSHOT1", value, 32'h1111_1111);
    read(8'd1, 6'h07, value);
    check("SNAPSHOT3", value, 32'h3333_3333);
    read(8'd0, 6'h04, value);
    check("top SNAPSHOT0", value, 32'h0000_0a5c);
    read(8'd1, 6'h04, value);
    if (value == 32'h0) begin
      $display("ERROR SNAPSHOT0 never refreshed");
      errors++;
    end

    $display("ring_node_tb: command and busy");
    commands_before = commands_taken;
    write(8'd1, 6'h02, 32'h0000_0001);
    read(8'd1, 6'h02, value);
    check("COMMAND read back", value, 32'h1);
    repeat (6) @(posedge ring_clk);
    check("commands taken", commands_taken - commands_before, 1);
    check("command code", {28'h0, last_code}, 32'h1);
    read(8'd1, 6'h01, value);
    check("STATUS after acknowledge", value, 32'h0);

    $display("ring_node_tb: write while busy is ignored");
    commands_before = commands_taken;
    rst_n = 1'b0;
    write(8'd1, 6'h02, 32'h0000_0005);
    read(8'd1, 6'h01, value);
    check("STATUS busy in core reset", value, 32'h1);
    write(8'd1, 6'h02, 32'h0000_0007);
    read(8'd1, 6'h02, value);
    check("COMMAND kept while busy", value, 32'h5);
    repeat (3) @(posedge ring_clk);
    check("no command in core reset", commands_taken - commands_before, 0);
    @(posedge clk);
    rst_n = 1'b1;
    repeat (4) @(posedge ring_clk);
    check("command after core reset", commands_taken - commands_before, 1);
    check("command code after core reset", {28'h0, last_code}, 32'h5);

    $display("ring_node_tb: ring reset alone");
    commands_before = commands_taken;
    write(8'd1, 6'h02, 32'h0000_0002);
    repeat (6) @(posedge ring_clk);
    check("command commands_before ring reset", commands_taken - commands_before, 1);
    ring_rst_n = 1'b0;
    repeat (3) @(posedge ring_clk);
    ring_rst_n = 1'b1;
    repeat (6) @(posedge ring_clk);
    check("no command from ring reset", commands_taken - commands_before, 1);
    read(8'd1, 6'h02, value);
    check("COMMAND after ring reset", value, 32'h0);
    write(8'd1, 6'h02, 32'h0000_0003);
    repeat (6) @(posedge ring_clk);
    check("command after ring reset", commands_taken - commands_before, 2);

    $display("ring_node_tb: ring reset cuts a frame");
    fork
      frame(8'd1, 1'b1, 6'h03, 32'h0);
      begin
        repeat (3) @(posedge ring_clk);
        ring_rst_n = 1'b0;
        @(posedge ring_clk);
        ring_rst_n = 1'b1;
      end
    join_any
    disable fork;
    ring_in_frame = 1'b0;
    repeat (10) @(posedge ring_clk);
    read(8'd1, 6'h03, value);
    check("CONTROL after a cut write", value, 32'h1);

    $display("ring_node_tb: CONTROL write");
    write(8'd1, 6'h03, 32'h0);
    repeat (2) @(posedge ring_clk);
    check("control_enable off", {31'h0, control_enable}, 32'h0);
    write(8'd1, 6'h03, 32'h1);
    repeat (2) @(posedge ring_clk);
    check("control_enable on", {31'h0, control_enable}, 32'h1);

    if (errors == 0) begin
      $display("ring_node_tb: PASS");
    end else begin
      $display("ring_node_tb: FAIL, %0d errors", errors);
      $fatal(1, "ring_node_tb failed");
    end
    $finish;
  end

  initial begin
    #200us;
    $fatal(1, "ring_node_tb: time-out");
  end

endmodule
