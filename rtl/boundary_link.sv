// Registered mesh link at the cluster boundary
module boundary_link (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  output logic [33:0] port_tx_data,
  output logic        port_tx_valid,
  input  logic        port_tx_credit,
  input  logic [33:0] port_rx_data,
  input  logic        port_rx_valid,
  output logic        port_rx_credit,

  input  logic [33:0] tile_tx_data,
  input  logic        tile_tx_valid,
  output logic        tile_tx_credit,
  output logic [33:0] tile_rx_data,
  output logic        tile_rx_valid,
  input  logic        tile_rx_credit
);

  logic        tx_clk;
  logic        rx_clk;
  logic [33:0] tx_data_q;
  logic [33:0] rx_data_q;
  logic        tx_valid_q;
  logic        rx_valid_q;
  logic        tx_credit_q;
  logic        rx_credit_q;

  // words load only with their valid
  clock_gate u_tx_gate (
    .clk        (clk),
    .enable     (tile_tx_valid || !rst_n),
    .test_enable(scan_en),
    .gated_clk  (tx_clk)
  );

  clock_gate u_rx_gate (
    .clk        (clk),
    .enable     (port_rx_valid || !rst_n),
    .test_enable(scan_en),
    .gated_clk  (rx_clk)
  );

  always_ff @(posedge tx_clk) begin
    if (!rst_n) begin
      tx_data_q <= '0;
    end else begin
      tx_data_q <= tile_tx_data;
    end
  end

  always_ff @(posedge rx_clk) begin
    if (!rst_n) begin
      rx_data_q <= '0;
    end else begin
      rx_data_q <= port_rx_data;
    end
  end

  // valids and credits, both ways
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tx_valid_q <= 1'b0;
      rx_valid_q <= 1'b0;
      tx_credit_q <= 1'b0;
      rx_credit_q <= 1'b0;
    end else begin
      tx_valid_q <= tile_tx_valid;
      rx_valid_q <= port_rx_valid;
      tx_credit_q <= port_tx_credit;
      rx_credit_q <= tile_rx_credit;
    end
  end

  assign port_tx_data = tx_data_q;
  assign port_tx_valid = tx_valid_q;
  assign port_rx_credit = rx_credit_q;
  assign tile_tx_credit = tx_credit_q;
  assign tile_rx_data = rx_data_q;
  assign tile_rx_valid = rx_valid_q;

endmodule
