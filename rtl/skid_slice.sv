// Two-entry valid/ready register slice
module skid_slice #(
  parameter int WIDTH = 34
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,
  output logic             out_valid,
  input  logic             out_ready,
  output logic [WIDTH-1:0] out_data
);

  logic             main_valid_q;
  logic [WIDTH-1:0] main_q;
  logic             skid_valid_q;
  logic [WIDTH-1:0] skid_q;
  logic             accept;
  logic             main_free;

  // Ready depends only on the skid entry, so neither side sees a
  // combinational path through the slice.
  assign in_ready = rst_n && !skid_valid_q;
  assign accept = in_valid && in_ready;
  assign main_free = !main_valid_q || out_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      main_valid_q <= 1'b0;
      skid_valid_q <= 1'b0;
    end else if (main_free) begin
      main_valid_q <= skid_valid_q || accept;
      skid_valid_q <= 1'b0;
    end else if (accept) begin
      skid_valid_q <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      main_q <= '0;
    end else if (main_free && skid_valid_q) begin
      main_q <= skid_q;
    end else if (main_free && accept) begin
      main_q <= in_data;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      skid_q <= '0;
    end else if (!main_free && accept) begin
      skid_q <= in_data;
    end
  end

  assign out_valid = main_valid_q;
  assign out_data = main_q;

endmodule
