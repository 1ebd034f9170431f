diff -ruN a/rtl/lepe_pkg.sv b/rtl/lepe_pkg.sv
--- a/rtl/lepe_pkg.sv	2026-12-21 13:34:36.866562942 +0000
+++ b/rtl/lepe_pkg.sv	2026-12-21 14:02:11.448497812 +0000
@@ -26,12 +26,23 @@
   localparam int SRC_B_LSB = 24;
   localparam int SRC_C_LSB = 13;
   localparam int FIELD_BITS = 11;
+  localparam int LOOP_END = 12;
+  localparam int SELECT_DEST_LSB = 9;
+  localparam int SELECT_A_LSB = 6;
+  localparam int SELECT_B_LSB = 3;
+  localparam int SELECT_C_LSB = 0;
+  localparam int SELECT_BITS = 3;
+  localparam int SETX_NUMBER_LSB = 10;
+  localparam int INDEX_BITS = 8;
+  localparam int COUNT_BITS = 10;
 
   // opcodes
   localparam logic [3:0] OP_NOP = 4'd0;
   localparam logic [3:0] OP_FMA = 4'd1;
   localparam logic [3:0] OP_FMAS = 4'd2;
   localparam logic [3:0] OP_DIV = 4'd3;
+  localparam logic [3:0] OP_LOOP = 4'd4;
+  localparam logic [3:0] OP_SETX = 4'd5;
   localparam logic [3:0] OP_JMP = 4'd8;
   localparam logic [3:0] OP_BRN = 4'd9;
   localparam logic [3:0] OP_BRP = 4'd10;
@@ -59,7 +70,9 @@
   localparam logic [7:0] NODE_TOP = 8'd1;
   localparam logic [7:0] NODE_TILE = 8'd2;
   localparam logic [7:0] NODE_REDUCTION = 8'd3;
+  // B0 changes only the tiles, so the top and the reduction partition keep A0
   localparam logic [7:0] REVISION = 8'hA0;
+  localparam logic [7:0] TILE_REVISION = 8'hB0;
 
   // network tags
   localparam logic [1:0] TAG_BROADCAST = 2'd0;
diff -ruN a/rtl/operand_store.sv b/rtl/operand_store.sv
--- a/rtl/operand_store.sv	2026-12-21 13:34:36.865809546 +0000
+++ b/rtl/operand_store.sv	2026-12-21 14:02:11.448718553 +0000
@@ -9,6 +9,12 @@
   input  logic [10:0]     source_a,
   input  logic [10:0]     source_b,
   input  logic [10:0]     source_c,
+  input  logic [7:0]      offset_a,
+  input  logic [7:0]      offset_b,
+  input  logic [7:0]      offset_c,
+  input  logic [3:0]      index_a,
+  input  logic [3:0]      index_b,
+  input  logic [3:0]      index_c,
   input  logic [31:0]     source_word_a,
   input  logic [31:0]     source_word_b,
   input  logic [31:0]     source_word_c,
@@ -38,9 +44,12 @@
 
   logic [2:0][10:0] source;
   logic [2:0][31:0] source_word;
+  logic [2:0][7:0]  source_offset;
+  logic [2:0][3:0]  source_index;
   logic [2:0]       memory;
   logic [2:0][1:0]  bank;
   logic [2:0][7:0]  offset;
+  logic [2:0][11:0] named_word;
   logic [2:0]       pending;
   logic [2:0]       blocked;
   logic [2:0]       serve;
@@ -61,12 +70,17 @@
 
   assign source = {source_c, source_b, source_a};
   assign source_word = {source_word_c, source_word_b, source_word_a};
+  assign source_offset = {offset_c, offset_b, offset_a};
+  assign source_index = {index_c, index_b, index_a};
 
-  // sources in omem
+  // Sources in omem. The offset to the pins carries the index register,
+  // while the bank and the word that the checks compare come from the
+  // control word, so no check waits for the index adder.
   for (genvar index = 0; index < 3; index++) begin : g_source
     assign memory[index] = !source[index][10];
     assign bank[index] = source[index][9:8];
-    assign offset[index] = source[index][7:0];
+    assign offset[index] = source_offset[index];
+    assign named_word[index] = {source[index][7:0], source_index[index]};
     assign pending[index] = decode_valid && memory[index] && !done_q[index];
     assign blocked[index] = port_valid[bank[index]];
   end
@@ -110,14 +124,16 @@
     assign omem_write[index] = port_valid[index] && (result_write || load_write);
   end
 
-  // sources read this cycle
-  assign conflict_b = pending[0] && (bank[0] == bank[1]) && (offset[0] != offset[1]);
+  // Sources read this cycle. Two sources name one word when their fields
+  // and index registers agree, and fields that meet only through their
+  // index registers take two accesses of that word.
+  assign conflict_b = pending[0] && (bank[0] == bank[1]) && (named_word[0] != named_word[1]);
 
   always_comb begin
     if (pending[0] && (bank[0] == bank[2])) begin
-      conflict_c = offset[0] != offset[2];
+      conflict_c = named_word[0] != named_word[2];
     end else if (pending[1] && (bank[1] == bank[2])) begin
-      conflict_c = offset[1] != offset[2];
+      conflict_c = named_word[1] != named_word[2];
     end else begin
       conflict_c = 1'b0;
     end
diff -ruN a/rtl/pe_tile.sv b/rtl/pe_tile.sv
--- a/rtl/pe_tile.sv	2026-12-21 13:34:36.865864177 +0000
+++ b/rtl/pe_tile.sv	2026-12-21 14:02:11.448811562 +0000
@@ -128,6 +128,12 @@
   logic [31:0]       source_word_a;
   logic [31:0]       source_word_b;
   logic [31:0]       source_word_c;
+  logic [7:0]        offset_a;
+  logic [7:0]        offset_b;
+  logic [7:0]        offset_c;
+  logic [3:0]        index_a;
+  logic [3:0]        index_b;
+  logic [3:0]        index_c;
   logic [31:0]       operand_a;
   logic [31:0]       operand_b;
   logic [31:0]       operand_c;
@@ -315,6 +321,7 @@
   tile_issue u_issue (
     .clk                  (clk),
     .rst_n                (rst_n),
+    .start                (start),
     .control_word         (control_word),
     .decode_valid         (decode_valid),
     .link_has_one         (link_has_one),
@@ -340,6 +347,12 @@
     .source_word_a        (source_word_a),
     .source_word_b        (source_word_b),
     .source_word_c        (source_word_c),
+    .offset_a             (offset_a),
+    .offset_b             (offset_b),
+    .offset_c             (offset_c),
+    .index_a              (index_a),
+    .index_b              (index_b),
+    .index_c              (index_c),
     .r_valid              (r_valid),
     .r_divide             (r_divide),
     .r_negate_product     (r_negate_product),
@@ -362,6 +375,12 @@
     .source_a       (control_word[SRC_A_LSB+FIELD_BITS-1:SRC_A_LSB]),
     .source_b       (control_word[SRC_B_LSB+FIELD_BITS-1:SRC_B_LSB]),
     .source_c       (control_word[SRC_C_LSB+FIELD_BITS-1:SRC_C_LSB]),
+    .offset_a       (offset_a),
+    .offset_b       (offset_b),
+    .offset_c       (offset_c),
+    .index_a        (index_a),
+    .index_b        (index_b),
+    .index_c        (index_c),
     .source_word_a  (source_word_a),
     .source_word_b  (source_word_b),
     .source_word_c  (source_word_c),
@@ -484,6 +503,7 @@
 
   ring_node #(
     .KIND       (NODE_TILE),
+    .REVISION   (TILE_REVISION),
     .SNAPSHOTS  (4),
     .HAS_COMMAND(1'b1),
     .HAS_CONTROL(1'b1)
diff -ruN a/rtl/ring_node.sv b/rtl/ring_node.sv
--- a/rtl/ring_node.sv	2026-12-21 13:34:36.866510983 +0000
+++ b/rtl/ring_node.sv	2026-12-21 14:02:11.449264668 +0000
@@ -1,6 +1,7 @@
 // Configuration ring node
 module ring_node #(
   parameter logic [7:0] KIND        = 8'd0,
+  parameter logic [7:0] REVISION    = lepe_pkg::REVISION,
   parameter int         SNAPSHOTS   = 4,
   parameter bit         HAS_COMMAND = 1,
   parameter bit         HAS_CONTROL = 0
@@ -54,7 +55,7 @@
   always_comb begin
     register_value = '0;
     if (ring_in_data[5:0] == ADDRESS_ID) begin
-      register_value = {16'h0000, lepe_pkg::REVISION, KIND};
+      register_value = {16'h0000, REVISION, KIND};
     end else if (ring_in_data[5:0] == ADDRESS_STATUS) begin
       register_value[0] = command_busy;
     end else if (ring_in_data[5:0] == ADDRESS_COMMAND) begin
diff -ruN a/rtl/tile_issue.sv b/rtl/tile_issue.sv
--- a/rtl/tile_issue.sv	2026-12-21 13:34:36.865166980 +0000
+++ b/rtl/tile_issue.sv	2026-12-21 14:02:11.449786963 +0000
@@ -3,6 +3,7 @@
   input  logic             clk,
   input  logic             rst_n,
 
+  input  logic             start,
   input  logic [63:0]      control_word,
   input  logic             decode_valid,
 
@@ -30,6 +31,12 @@
   output logic [31:0]      source_word_a,
   output logic [31:0]      source_word_b,
   output logic [31:0]      source_word_c,
+  output logic [7:0]       offset_a,
+  output logic [7:0]       offset_b,
+  output logic [7:0]       offset_c,
+  output logic [3:0]       index_a,
+  output logic [3:0]       index_b,
+  output logic [3:0]       index_c,
 
   output logic             r_valid,
   output logic             r_divide,
@@ -56,6 +63,17 @@
   logic [10:0] source_b;
   logic [10:0] source_c;
 
+  logic                        index_control;
+  logic [1:0]                  setx_number;
+  logic [3:0][10:0]            field;
+  logic [3:0][SELECT_BITS-1:0] select;
+  logic [3:0][3:0]             pick;
+  logic [3:0][INDEX_BITS-1:0]  addend;
+  logic [3:0][7:0]             offset;
+  logic [3:0]                  named;
+  logic [3:0][INDEX_BITS-1:0]  index_q;
+  logic [3:0][INDEX_BITS-1:0]  stride_q;
+
   logic [3:0]  link_a;
   logic [3:0]  link_b;
   logic [3:0]  link_c;
@@ -93,6 +111,66 @@
   assign source_b = control_word[SRC_B_LSB+FIELD_BITS-1:SRC_B_LSB];
   assign source_c = control_word[SRC_C_LSB+FIELD_BITS-1:SRC_C_LSB];
 
+  // index selects of A, B, C and the destination
+  assign field = {destination, source_c, source_b, source_a};
+  assign select[0] = control_word[SELECT_A_LSB+SELECT_BITS-1:SELECT_A_LSB];
+  assign select[1] = control_word[SELECT_B_LSB+SELECT_BITS-1:SELECT_B_LSB];
+  assign select[2] = control_word[SELECT_C_LSB+SELECT_BITS-1:SELECT_C_LSB];
+  assign select[3] = control_word[SELECT_DEST_LSB+SELECT_BITS-1:SELECT_DEST_LSB];
+
+  // Decode each select to the register it names. Codes 5 to 7 name none.
+  for (genvar slot = 0; slot < 4; slot++) begin : g_pick
+    for (genvar number = 0; number < 4; number++) begin : g_number
+      assign pick[slot][number] = select[slot] == SELECT_BITS'(number + 1);
+    end
+  end
+
+  // Add the named register to the offset of a kind-0 field. The bank
+  // stays as the field has it, so the sum only reaches the address pins.
+  for (genvar slot = 0; slot < 4; slot++) begin : g_offset
+    always_comb begin
+      addend[slot] = '0;
+      for (int number = 0; number < 4; number++) begin
+        if (!field[slot][10] && pick[slot][number]) begin
+          addend[slot] = index_q[number];
+        end
+      end
+    end
+
+    assign offset[slot] = field[slot][7:0] + addend[slot];
+  end
+
+  assign offset_a = offset[0];
+  assign offset_b = offset[1];
+  assign offset_c = offset[2];
+  assign index_a = pick[0];
+  assign index_b = pick[1];
+  assign index_c = pick[2];
+
+  // registers named by any select
+  for (genvar number = 0; number < 4; number++) begin : g_named
+    assign named[number] = pick[0][number] || pick[1][number] || pick[2][number] || pick[3][number];
+  end
+
+  // Step or set the index registers at issue. LOOP and SETX carry no
+  // selects, so they step nothing.
+  assign index_control = (opcode == OP_LOOP) || (opcode == OP_SETX);
+  assign setx_number = control_word[SETX_NUMBER_LSB+1:SETX_NUMBER_LSB];
+
+  for (genvar number = 0; number < 4; number++) begin : g_index
+    always_ff @(posedge clk) begin
+      if (!rst_n || start) begin
+        index_q[number] <= '0;
+        stride_q[number] <= '0;
+      end else if (issue && (opcode == OP_SETX) && (setx_number == 2'(number))) begin
+        index_q[number] <= control_word[DEST_LSB+INDEX_BITS-1:DEST_LSB];
+        stride_q[number] <= control_word[INDEX_BITS-1:0];
+      end else if (issue && !index_control && named[number]) begin
+        index_q[number] <= index_q[number] + stride_q[number];
+      end
+    end
+  end
+
   // source ports
   for (genvar link = 0; link < 4; link++) begin : g_link_source
     assign link_a[link] = source_a[10] && (source_a[3:0] == 4'(link));
@@ -194,7 +272,7 @@
       r_negate_addend_q <= control_word[FLAG_NEG_ADDEND];
       r_fmas_q <= opcode == OP_FMAS;
       r_write_omem_q <= destination_omem;
-      r_address_q <= destination[9:0];
+      r_address_q <= {destination[9:8], offset[3]};
       r_link_q <= destination_link;
       r_psum_q <= destination_psum;
       r_tag_q <= destination[9:8];
diff -ruN a/rtl/tile_sequencer.sv b/rtl/tile_sequencer.sv
--- a/rtl/tile_sequencer.sv	2026-12-21 13:34:36.865762489 +0000
+++ b/rtl/tile_sequencer.sv	2026-12-21 14:02:11.449869997 +0000
@@ -34,20 +34,34 @@
   logic                running_q;
   logic                decode_valid_q;
   logic                held_q;
-  logic [63:SRC_C_LSB] held_word_q;
+  logic [63:0]         held_word_q;
   logic                held_clk;
   logic [63:0]         control_word_read;
 
+  logic [8:0]            loop_start_q;
+  logic [COUNT_BITS-1:0] loop_count_q;
+  logic                  loop_again_q;
+  logic [8:0]            saved_start_q;
+  logic [COUNT_BITS-1:0] saved_count_q;
+  logic                  saved_again_q;
+
+  logic                  index_control;
+  logic                  loop_open;
+  logic                  loop_end;
+  logic                  loop_back;
+  logic [COUNT_BITS-1:0] iterations;
+
   logic [3:0] opcode;
   logic       taken;
   logic [8:0] pc_plus_one;
+  logic [8:0] sequential_address;
   logic [8:0] next_address;
   logic [8:0] held_address;
   logic [8:0] fetch_address;
 
   // control word of the instruction in D
   assign control_word_read = pc_q[8] ? cmem1_read_data : cmem0_read_data;
-  assign control_word = held_q ? {held_word_q, {SRC_C_LSB{1'b0}}} : control_word_read;
+  assign control_word = held_q ? held_word_q : control_word_read;
   assign opcode = control_word[OPCODE_MSB:OPCODE_LSB];
 
   // Keep the control word of a held instruction in a register. The
@@ -66,14 +80,24 @@
     if (!rst_n) begin
       held_word_q <= '0;
     end else begin
-      held_word_q <= control_word_read[63:SRC_C_LSB];
+      held_word_q <= control_word_read;
     end
   end
 
-  // next PC
+  // Decode the loop end. Branches, HALT, LOOP and SETX must not carry E
+  // and ignore it, so a taken branch and a loop end never meet.
+  assign index_control = (opcode == OP_LOOP) || (opcode == OP_SETX);
+  assign loop_open = opcode == OP_LOOP;
+  assign loop_end = control_word[LOOP_END] && !opcode[3] && !index_control;
+  assign iterations = control_word[DEST_LSB+COUNT_BITS-1:DEST_LSB];
+
+  // Next PC. The body start and the flag of iterations left are flops,
+  // so the back jump of a loop end adds one select to the path.
   assign taken = (opcode == OP_JMP) || ((opcode == OP_BRN) && sign_flag) || ((opcode == OP_BRP) && !sign_flag);
+  assign loop_back = loop_end && loop_again_q;
   assign pc_plus_one = pc_q + 9'd1;
-  assign next_address = taken ? control_word[DEST_LSB+8:DEST_LSB] : pc_plus_one;
+  assign sequential_address = loop_back ? loop_start_q : pc_plus_one;
+  assign next_address = taken ? control_word[DEST_LSB+8:DEST_LSB] : sequential_address;
 
   // The held address comes from flops only. Hold delay for the macro
   // inputs belongs here, ahead of the last select, and never after it.
@@ -113,6 +137,38 @@
     end
   end
 
+  // Loop stack at issue. The innermost open loop sits in the loop
+  // registers and the loop around it in the saved registers. An end bit
+  // on the last pass pops the stack, and so does an end bit with no loop
+  // open, which then finds both levels zero and changes nothing.
+  always_ff @(posedge clk) begin
+    if (!rst_n || start) begin
+      loop_start_q <= '0;
+      loop_count_q <= '0;
+      loop_again_q <= 1'b0;
+      saved_start_q <= '0;
+      saved_count_q <= '0;
+      saved_again_q <= 1'b0;
+    end else if (issue && loop_open) begin
+      loop_start_q <= pc_plus_one;
+      loop_count_q <= iterations - 10'd1;
+      loop_again_q <= iterations > 10'd1;
+      saved_start_q <= loop_start_q;
+      saved_count_q <= loop_count_q;
+      saved_again_q <= loop_again_q;
+    end else if (issue && loop_end && loop_again_q) begin
+      loop_count_q <= loop_count_q - 10'd1;
+      loop_again_q <= loop_count_q != 10'd1;
+    end else if (issue && loop_end) begin
+      loop_start_q <= saved_start_q;
+      loop_count_q <= saved_count_q;
+      loop_again_q <= saved_again_q;
+      saved_start_q <= '0;
+      saved_count_q <= '0;
+      saved_again_q <= 1'b0;
+    end
+  end
+
   assign decode_valid = decode_valid_q;
   assign halted = !running_q && pipeline_empty && !divide_running;
   assign pc = pc_q;
