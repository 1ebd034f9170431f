// Control word sequencer
module tile_sequencer (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  input  logic        start,
  input  logic [8:0]  start_address,
  input  logic        load_write,
  input  logic [8:0]  load_address,
  input  logic [63:0] load_data,

  input  logic        issue,
  input  logic        sign_flag,
  input  logic        pipeline_empty,
  input  logic        divide_running,

  input  logic [63:0] cmem0_read_data,
  input  logic [63:0] cmem1_read_data,
  output logic [1:0]  cmem_enable,
  output logic        cmem_write,
  output logic [7:0]  cmem_address,
  output logic [63:0] cmem_write_data,

  output logic [63:0] control_word,
  output logic        decode_valid,
  output logic        halted,
  output logic [8:0]  pc
);

  import lepe_pkg::*;

  logic [8:0]          pc_q;
  logic                running_q;
  logic                decode_valid_q;
  logic                held_q;
  logic [63:SRC_C_LSB] held_word_q;
  logic                held_clk;
  logic [63:0]         control_word_read;

  logic [3:0] opcode;
  logic       taken;
  logic [8:0] pc_plus_one;
  logic [8:0] next_address;
  logic [8:0] held_address;
  logic [8:0] fetch_address;

  // control word of the instruction in D
  assign control_word_read = pc_q[8] ? cmem1_read_data : cmem0_read_data;
  assign control_word = held_q ? {held_word_q, {SRC_C_LSB{1'b0}}} : control_word_read;
  assign opcode = control_word[OPCODE_MSB:OPCODE_LSB];

  // Keep the control word of a held instruction in a register. The
  // control store then always reads the next address of the instruction
  // in D, so the hold decision stays off the path to its address pins.
  // The word read during a hold is dropped, and the read is repeated in
  // every held cycle with the sign flag of that cycle.
  clock_gate u_held_gate (
    .clk        (clk),
    .enable     ((decode_valid_q && !held_q) || !rst_n),
    .test_enable(scan_en),
    .gated_clk  (held_clk)
  );

  always_ff @(posedge held_clk) begin
    if (!rst_n) begin
      held_word_q <= '0;
    end else begin
      held_word_q <= control_word_read[63:SRC_C_LSB];
    end
  end

  // next PC
  assign taken = (opcode == OP_JMP) || ((opcode == OP_BRN) && sign_flag) || ((opcode == OP_BRP) && !sign_flag);
  assign pc_plus_one = pc_q + 9'd1;
  assign next_address = taken ? control_word[DEST_LSB+8:DEST_LSB] : pc_plus_one;

  // The held address comes from flops only. Hold delay for the macro
  // inputs belongs here, ahead of the last select, and never after it.
  assign held_address = load_write ? load_address : pc_q;
  assign fetch_address = decode_valid_q ? next_address : held_address;

  // control store pins
  assign cmem_address = fetch_address[7:0];
  assign cmem_enable[0] = (running_q || load_write) && !fetch_address[8];
  assign cmem_enable[1] = (running_q || load_write) && fetch_address[8];
  assign cmem_write = load_write;
  assign cmem_write_data = load_data;

  // fetch state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pc_q <= '0;
      running_q <= 1'b0;
      decode_valid_q <= 1'b0;
      held_q <= 1'b0;
    end else if (start) begin
      pc_q <= start_address;
      running_q <= 1'b1;
      decode_valid_q <= 1'b0;
      held_q <= 1'b0;
    end else if (running_q && !decode_valid_q) begin
      decode_valid_q <= 1'b1;
    end else if (issue && (opcode == OP_HALT)) begin
      running_q <= 1'b0;
      decode_valid_q <= 1'b0;
      held_q <= 1'b0;
    end else if (issue) begin
      pc_q <= next_address;
      held_q <= 1'b0;
    end else if (decode_valid_q) begin
      held_q <= 1'b1;
    end
  end

  assign decode_valid = decode_valid_q;
  assign halted = !running_q && pipeline_empty && !divide_running;
  assign pc = pc_q;

endmodule
