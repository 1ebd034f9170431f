// Unload chain node
module unload_node (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  input  logic [3:0]   unload_in_valid,
  input  logic [127:0] unload_in_data,
  input  logic [3:0]   unload_in_halted,
  output logic [3:0]   unload_out_valid,
  output logic [127:0] unload_out_data,
  output logic [3:0]   unload_out_halted,

  input  logic         insert_valid,
  input  logic [31:0]  insert_word,
  input  logic         halted
);

  logic         data_clk;
  logic [3:0]   valid_q;
  logic [3:0]   halted_q;
  logic [127:0] data_q;

  // lanes shifted up, own word in lane 0
  clock_gate u_data_gate (
    .clk        (clk),
    .enable     ((|unload_in_valid[2:0]) || insert_valid || !rst_n),
    .test_enable(scan_en),
    .gated_clk  (data_clk)
  );

  always_ff @(posedge data_clk) begin
    if (!rst_n) begin
      data_q <= '0;
    end else begin
      data_q <= {unload_in_data[95:0], insert_word};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= '0;
      halted_q <= '1;
    end else begin
      valid_q <= {unload_in_valid[2:0], insert_valid};
      halted_q <= {unload_in_halted[2:0], halted};
    end
  end

  assign unload_out_valid = valid_q;
  assign unload_out_data = data_q;
  assign unload_out_halted = halted_q;

endmodule
