// Shift-register FIFO with the head in a fixed register
module shift_fifo #(
  parameter int WIDTH = 34,
  parameter int DEPTH = 4
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             push,
  input  logic [WIDTH-1:0] push_data,
  input  logic             pop,
  output logic             head_valid,
  output logic [WIDTH-1:0] head_data
);

  logic [DEPTH-1:0]            valid_q;
  logic [WIDTH-1:0]            entry [DEPTH];
  logic [DEPTH:0]              shifted_valid;
  logic [DEPTH-1:0]            write_here;
  logic [DEPTH-1:0]            load;

  // occupancy after the pop, then the first free entry takes the push
  always_comb begin
    shifted_valid[DEPTH] = 1'b0;
    for (int index = 0; index < DEPTH; index++) begin
      shifted_valid[index] = pop ? ((index + 1 < DEPTH) ? valid_q[(index + 1) % DEPTH] : 1'b0) : valid_q[index];
    end
    for (int index = 0; index < DEPTH; index++) begin
      write_here[index] = push && !shifted_valid[index] && ((index == 0) || shifted_valid[(index + DEPTH - 1) % DEPTH]);
      load[index] = write_here[index] || (pop && valid_q[index]);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= '0;
    end else begin
      valid_q <= shifted_valid[DEPTH-1:0] | write_here;
    end
  end

  // entries, each behind its own clock gate
  for (genvar index = 0; index < DEPTH; index++) begin : g_entry
    logic             entry_clk;
    logic [WIDTH-1:0] entry_q;

    clock_gate u_gate (
      .clk        (clk),
      .enable     (load[index] || !rst_n),
      .test_enable(scan_en),
      .gated_clk  (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      if (!rst_n) begin
        entry_q <= '0;
      end else if (write_here[index]) begin
        entry_q <= push_data;
      end else if (index + 1 < DEPTH) begin
        entry_q <= entry[(index + 1) % DEPTH];
      end
    end

    assign entry[index] = entry_q;
  end

  assign head_valid = valid_q[0];
  assign head_data = entry[0];

endmodule
