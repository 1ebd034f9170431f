// Operand store access and capture
module operand_store (
  input  logic            clk,
  input  logic            rst_n,
  input  logic            scan_en,

  input  logic            decode_valid,
  input  logic            issue,
  input  logic [10:0]     source_a,
  input  logic [10:0]     source_b,
  input  logic [10:0]     source_c,
  input  logic [31:0]     source_word_a,
  input  logic [31:0]     source_word_b,
  input  logic [31:0]     source_word_c,
  output logic            sources_read,
  output logic [31:0]     operand_a,
  output logic [31:0]     operand_b,
  output logic [31:0]     operand_c,

  input  logic            result_write,
  input  logic [9:0]      result_address,
  input  logic [31:0]     result_data,
  input  logic            load_write,
  input  logic            load_read,
  input  logic [9:0]      load_address,
  input  logic [31:0]     load_data,
  input  logic            unload_beat,
  input  logic            unload_named,
  output logic            unload_valid,
  output logic [31:0]     unload_word,

  output logic [3:0]      omem_enable,
  output logic [3:0]      omem_write,
  output logic [3:0][7:0] omem_address,
  output logic [31:0]     omem_write_data,
  input  logic [3:0][31:0] omem_read_data
);

  logic [2:0][10:0] source;
  logic [2:0][31:0] source_word;
  logic [2:0]       memory;
  logic [2:0][1:0]  bank;
  logic [2:0][7:0]  offset;
  logic [2:0]       pending;
  logic [2:0]       blocked;
  logic [2:0]       serve;
  logic [1:0]       port_bank;
  logic [3:0]       port_valid;
  logic [7:0]       port_address;
  logic             conflict_b;
  logic             conflict_c;

  logic [2:0]       done_q;
  logic [2:0]       capture_q;
  logic [2:0]       direct_q;
  logic [2:0][1:0]  bank_q;
  logic [2:0][31:0] operand_q;
  logic             unload_valid_q;
  logic             unload_named_q;
  logic [1:0]       unload_bank_q;

  assign source = {source_c, source_b, source_a};
  assign source_word = {source_word_c, source_word_b, source_word_a};

  // sources in omem
  for (genvar index = 0; index < 3; index++) begin : g_source
    assign memory[index] = !source[index][10];
    assign bank[index] = source[index][9:8];
    assign offset[index] = source[index][7:0];
    assign pending[index] = decode_valid && memory[index] && !done_q[index];
    assign blocked[index] = port_valid[bank[index]];
  end

  // Port access: a result from W, or a load or unload beat. These never
  // meet, because the chain only serves halted tiles. Every signal here
  // comes from flops, so hold delay for the macro inputs goes here, ahead
  // of the bank select, and never on the path from the control store.
  assign port_bank = result_write ? result_address[9:8] : load_address[9:8];
  assign port_address = result_write ? result_address[7:0] : load_address[7:0];
  assign omem_write_data = result_write ? result_data : load_data;

  for (genvar index = 0; index < 4; index++) begin : g_port
    assign port_valid[index] = (result_write || load_write || load_read) && (port_bank == 2'(index));
  end

  // Bank pins. Each bank serves its first pending source in the order
  // A, B, C, and the port before any source.
  for (genvar index = 0; index < 4; index++) begin : g_bank
    logic select_a;
    logic select_b;
    logic select_c;

    assign select_a = pending[0] && (bank[0] == 2'(index));
    assign select_b = pending[1] && (bank[1] == 2'(index));
    assign select_c = pending[2] && (bank[2] == 2'(index));

    always_comb begin
      if (port_valid[index]) begin
        omem_address[index] = port_address;
      end else if (select_a) begin
        omem_address[index] = offset[0];
      end else if (select_b) begin
        omem_address[index] = offset[1];
      end else begin
        omem_address[index] = offset[2];
      end
    end

    assign omem_enable[index] = port_valid[index] || select_a || select_b || select_c;
    assign omem_write[index] = port_valid[index] && (result_write || load_write);
  end

  // sources read this cycle
  assign conflict_b = pending[0] && (bank[0] == bank[1]) && (offset[0] != offset[1]);

  always_comb begin
    if (pending[0] && (bank[0] == bank[2])) begin
      conflict_c = offset[0] != offset[2];
    end else if (pending[1] && (bank[1] == bank[2])) begin
      conflict_c = offset[1] != offset[2];
    end else begin
      conflict_c = 1'b0;
    end
  end

  assign serve[0] = pending[0] && !blocked[0];
  assign serve[1] = pending[1] && !blocked[1] && !conflict_b;
  assign serve[2] = pending[2] && !blocked[2] && !conflict_c;
  assign sources_read = &(~pending | serve);

  // Track each source. A word read in the issue cycle goes straight to
  // the multiply-add in R. A word read while D holds is captured.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      done_q <= '0;
      capture_q <= '0;
      direct_q <= '0;
      bank_q <= '0;
    end else begin
      if (issue || !decode_valid) begin
        done_q <= '0;
      end else begin
        done_q <= done_q | serve;
      end
      capture_q <= serve & {3{!issue}};
      direct_q <= serve & {3{issue}};
      bank_q <= bank;
    end
  end

  // operand registers
  for (genvar index = 0; index < 3; index++) begin : g_operand
    logic        operand_clk;
    logic        load_port;
    logic [31:0] word_q;

    assign load_port = decode_valid && !memory[index];

    clock_gate u_gate (
      .clk        (clk),
      .enable     (capture_q[index] || load_port || !rst_n),
      .test_enable(scan_en),
      .gated_clk  (operand_clk)
    );

    always_ff @(posedge operand_clk) begin
      if (!rst_n) begin
        word_q <= '0;
      end else if (capture_q[index]) begin
        word_q <= omem_read_data[bank_q[index]];
      end else begin
        word_q <= source_word[index];
      end
    end

    assign operand_q[index] = word_q;
  end

  assign operand_a = direct_q[0] ? omem_read_data[bank_q[0]] : operand_q[0];
  assign operand_b = direct_q[1] ? omem_read_data[bank_q[1]] : operand_q[1];
  assign operand_c = direct_q[2] ? omem_read_data[bank_q[2]] : operand_q[2];

  // unload read data, two cycles after the request
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      unload_valid_q <= 1'b0;
      unload_named_q <= 1'b0;
      unload_bank_q <= '0;
    end else begin
      unload_valid_q <= unload_beat;
      unload_named_q <= unload_named;
      unload_bank_q <= load_address[9:8];
    end
  end

  assign unload_valid = unload_valid_q;
  assign unload_word = unload_named_q ? omem_read_data[unload_bank_q] : 32'd0;

endmodule
