// Lepe-PEA shared constants
package lepe_pkg;

  // sizing
  localparam int LINK_FIFO_DEPTH = 6;
  localparam int BCAST_FIFO_DEPTH = 4;
  localparam int PSUM_FIFO_DEPTH = 4;
  localparam int UNLOAD_FIFO_DEPTH = 16;
  localparam int NUM_TILES = 4;
  localparam int SCAN_CHAINS = 8;

  // word formats
  localparam int WORD_BITS = 32;
  localparam int LINK_BITS = 34;
  localparam int CWORD_BITS = 64;
  localparam int BEAT_BITS = 128;

  // control word fields
  localparam int OPCODE_MSB = 63;
  localparam int OPCODE_LSB = 60;
  localparam int FLAG_NEG_PRODUCT = 57;
  localparam int FLAG_NEG_ADDEND = 58;
  localparam int FLAG_POP_BCAST = 59;
  localparam int DEST_LSB = 46;
  localparam int SRC_A_LSB = 35;
  localparam int SRC_B_LSB = 24;
  localparam int SRC_C_LSB = 13;
  localparam int FIELD_BITS = 11;

  // opcodes
  localparam logic [3:0] OP_NOP = 4'd0;
  localparam logic [3:0] OP_FMA = 4'd1;
  localparam logic [3:0] OP_FMAS = 4'd2;
  localparam logic [3:0] OP_DIV = 4'd3;
  localparam logic [3:0] OP_JMP = 4'd8;
  localparam logic [3:0] OP_BRN = 4'd9;
  localparam logic [3:0] OP_BRP = 4'd10;
  localparam logic [3:0] OP_HALT = 4'd15;

  // kind-1 operand codes
  localparam logic [3:0] PORT_LINK_W = 4'd0;
  localparam logic [3:0] PORT_LINK_E = 4'd1;
  localparam logic [3:0] PORT_LINK_N = 4'd2;
  localparam logic [3:0] PORT_LINK_S = 4'd3;
  localparam logic [3:0] PORT_BCAST = 4'd4;
  localparam logic [3:0] PORT_PSUM = 4'd4;
  localparam logic [3:0] PORT_ZERO = 4'd8;
  localparam logic [3:0] PORT_ONE = 4'd9;
  localparam logic [3:0] PORT_NONE = 4'd15;

  // DMA header commands
  localparam logic [3:0] CMD_LOAD_CMEM = 4'd1;
  localparam logic [3:0] CMD_LOAD_OMEM = 4'd2;
  localparam logic [3:0] CMD_UNLOAD_OMEM = 4'd3;
  localparam logic [3:0] CMD_START = 4'd4;
  localparam logic [3:0] CMD_WAIT = 4'd5;

  // ring nodes
  localparam logic [7:0] NODE_TOP = 8'd1;
  localparam logic [7:0] NODE_TILE = 8'd2;
  localparam logic [7:0] NODE_REDUCTION = 8'd3;
  localparam logic [7:0] REVISION = 8'hA0;

  // network tags
  localparam logic [1:0] TAG_BROADCAST = 2'd0;
  localparam logic [1:0] TAG_KEEP = 2'd1;
  localparam logic [1:0] TAG_ALPHA = 2'd2;
  localparam logic [1:0] TAG_BETA = 2'd3;

endpackage
