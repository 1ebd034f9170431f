// Load chain node
module load_node (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic         load_in_valid,
  input  logic         load_in_header,
  input  logic [127:0] load_in_data,
  output logic         load_out_valid,
  output logic         load_out_header,
  output logic [127:0] load_out_data,

  output logic         start,
  output logic [8:0]   start_address,
  output logic         cmem_write,
  output logic [8:0]   cmem_address,
  output logic [63:0]  cmem_data,
  output logic         omem_write,
  output logic         omem_read,
  output logic [9:0]   omem_address,
  output logic [31:0]  omem_data,
  output logic         unload_beat,
  output logic         unload_named
);

  import lepe_pkg::*;

  logic         header;
  logic         data_beat;
  logic         take_word;
  logic         take_low;
  logic [127:0] next_out_data;
  logic         word_clk;
  logic         low_clk;
  logic         out_clk;

  logic [3:0]   command_q;
  logic         named_q;
  logic [9:0]   counter_q;
  logic         high_half_q;
  logic         out_valid_q;
  logic         out_header_q;
  logic [127:0] out_data_q;
  logic         start_q;
  logic [8:0]   start_address_q;
  logic         cmem_write_q;
  logic         omem_write_q;
  logic         omem_read_q;
  logic [9:0]   address_q;
  logic [31:0]  word_q;
  logic [31:0]  low_q;
  logic         unload_beat_q;
  logic         unload_named_q;

  assign header = load_in_valid && load_in_header;
  assign data_beat = load_in_valid && !load_in_header;

  // header fields and address counter
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      command_q <= 4'd0;
      named_q <= 1'b0;
      counter_q <= '0;
      high_half_q <= 1'b0;
    end else if (header) begin
      command_q <= load_in_data[3:0];
      named_q <= load_in_data[4];
      counter_q <= load_in_data[25:16];
      high_half_q <= 1'b0;
    end else if (data_beat && named_q) begin
      if (command_q == CMD_LOAD_CMEM) begin
        high_half_q <= !high_half_q;
        if (high_half_q) begin
          counter_q <= counter_q + 10'd1;
        end
      end else if ((command_q == CMD_LOAD_OMEM) || (command_q == CMD_UNLOAD_OMEM)) begin
        counter_q <= counter_q + 10'd1;
      end
    end
  end

  // memory requests, one cycle after the beat
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      start_q <= 1'b0;
      start_address_q <= '0;
      cmem_write_q <= 1'b0;
      omem_write_q <= 1'b0;
      omem_read_q <= 1'b0;
      address_q <= '0;
      unload_beat_q <= 1'b0;
      unload_named_q <= 1'b0;
    end else begin
      start_q <= header && load_in_data[4] && (load_in_data[3:0] == CMD_START);
      if (header) begin
        start_address_q <= load_in_data[24:16];
      end
      cmem_write_q <= data_beat && named_q && (command_q == CMD_LOAD_CMEM) && high_half_q;
      omem_write_q <= data_beat && named_q && (command_q == CMD_LOAD_OMEM);
      omem_read_q <= data_beat && named_q && (command_q == CMD_UNLOAD_OMEM);
      unload_beat_q <= data_beat && (command_q == CMD_UNLOAD_OMEM);
      unload_named_q <= named_q;
      if (data_beat) begin
        address_q <= counter_q;
      end
    end
  end

  // lane 0 words
  assign take_word = data_beat && named_q;
  assign take_low = take_word && (command_q == CMD_LOAD_CMEM) && !high_half_q;

  clock_gate u_word_gate (
    .clk        (clk),
    .enable     (take_word || !rst_n),
    .test_enable(scan_en),
    .gated_clk  (word_clk)
  );

  clock_gate u_low_gate (
    .clk        (clk),
    .enable     (take_low || !rst_n),
    .test_enable(scan_en),
    .gated_clk  (low_clk)
  );

  always_ff @(posedge word_clk) begin
    if (!rst_n) begin
      word_q <= '0;
    end else begin
      word_q <= load_in_data[31:0];
    end
  end

  always_ff @(posedge low_clk) begin
    if (!rst_n) begin
      low_q <= '0;
    end else begin
      low_q <= load_in_data[31:0];
    end
  end

  // beat to the east, mask or lanes shifted down
  always_comb begin
    if (load_in_header) begin
      next_out_data = {load_in_data[127:8], 1'b0, load_in_data[7:5], load_in_data[3:0]};
    end else begin
      next_out_data = {32'd0, load_in_data[127:32]};
    end
  end

  clock_gate u_out_gate (
    .clk        (clk),
    .enable     (load_in_valid || !rst_n),
    .test_enable(scan_en),
    .gated_clk  (out_clk)
  );

  always_ff @(posedge out_clk) begin
    if (!rst_n) begin
      out_data_q <= '0;
    end else begin
      out_data_q <= next_out_data;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      out_valid_q <= 1'b0;
      out_header_q <= 1'b0;
    end else begin
      out_valid_q <= load_in_valid;
      out_header_q <= header;
    end
  end

  assign load_out_valid = out_valid_q;
  assign load_out_header = out_header_q;
  assign load_out_data = out_data_q;
  assign start = start_q;
  assign start_address = start_address_q;
  assign cmem_write = cmem_write_q;
  assign cmem_address = address_q[8:0];
  assign cmem_data = {word_q, low_q};
  assign omem_write = omem_write_q;
  assign omem_read = omem_read_q;
  assign omem_address = address_q;
  assign omem_data = word_q;
  assign unload_beat = unload_beat_q;
  assign unload_named = unload_named_q;

endmodule
