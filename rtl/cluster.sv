// Lepe-PEA four-tile cluster
module cluster (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         ring_clk,
  input  logic         ring_rst_n,

  input  logic         scan_en,
  input  logic [7:0]   scan_in,
  output logic [7:0]   scan_out,
  input  logic         scan_ring_in,
  output logic         scan_ring_out,

  input  logic [127:0] dma_in_tdata,
  input  logic         dma_in_tvalid,
  output logic         dma_in_tready,
  input  logic         dma_in_tlast,
  output logic [127:0] dma_out_tdata,
  output logic         dma_out_tvalid,
  input  logic         dma_out_tready,
  output logic         dma_out_tlast,

  output logic [33:0]  red_out_data,
  output logic         red_out_valid,
  input  logic         red_out_ready,
  input  logic [33:0]  red_in_data,
  input  logic         red_in_valid,
  output logic         red_in_ready,

  output logic [33:0]  link_w_tx_data,
  output logic         link_w_tx_valid,
  input  logic         link_w_tx_credit,
  input  logic [33:0]  link_w_rx_data,
  input  logic         link_w_rx_valid,
  output logic         link_w_rx_credit,

  output logic [33:0]  link_e_tx_data,
  output logic         link_e_tx_valid,
  input  logic         link_e_tx_credit,
  input  logic [33:0]  link_e_rx_data,
  input  logic         link_e_rx_valid,
  output logic         link_e_rx_credit,

  output logic [33:0]  link_n0_tx_data,
  output logic         link_n0_tx_valid,
  input  logic         link_n0_tx_credit,
  input  logic [33:0]  link_n0_rx_data,
  input  logic         link_n0_rx_valid,
  output logic         link_n0_rx_credit,

  output logic [33:0]  link_n1_tx_data,
  output logic         link_n1_tx_valid,
  input  logic         link_n1_tx_credit,
  input  logic [33:0]  link_n1_rx_data,
  input  logic         link_n1_rx_valid,
  output logic         link_n1_rx_credit,

  output logic [33:0]  link_n2_tx_data,
  output logic         link_n2_tx_valid,
  input  logic         link_n2_tx_credit,
  input  logic [33:0]  link_n2_rx_data,
  input  logic         link_n2_rx_valid,
  output logic         link_n2_rx_credit,

  output logic [33:0]  link_n3_tx_data,
  output logic         link_n3_tx_valid,
  input  logic         link_n3_tx_credit,
  input  logic [33:0]  link_n3_rx_data,
  input  logic         link_n3_rx_valid,
  output logic         link_n3_rx_credit,

  output logic [33:0]  link_s0_tx_data,
  output logic         link_s0_tx_valid,
  input  logic         link_s0_tx_credit,
  input  logic [33:0]  link_s0_rx_data,
  input  logic         link_s0_rx_valid,
  output logic         link_s0_rx_credit,

  output logic [33:0]  link_s1_tx_data,
  output logic         link_s1_tx_valid,
  input  logic         link_s1_tx_credit,
  input  logic [33:0]  link_s1_rx_data,
  input  logic         link_s1_rx_valid,
  output logic         link_s1_rx_credit,

  output logic [33:0]  link_s2_tx_data,
  output logic         link_s2_tx_valid,
  input  logic         link_s2_tx_credit,
  input  logic [33:0]  link_s2_rx_data,
  input  logic         link_s2_rx_valid,
  output logic         link_s2_rx_credit,

  output logic [33:0]  link_s3_tx_data,
  output logic         link_s3_tx_valid,
  input  logic         link_s3_tx_credit,
  input  logic [33:0]  link_s3_rx_data,
  input  logic         link_s3_rx_valid,
  output logic         link_s3_rx_credit,

  input  logic [7:0]   ring_in_data,
  input  logic         ring_in_frame,
  output logic [7:0]   ring_out_data,
  output logic         ring_out_frame
);

  import lepe_pkg::*;

  // A read beat at tile 0's load_in in cycle t returns tile 0's word on its
  // unload_out in cycle t + 3 (load node, SRAM read, unload node).
  localparam int TILE_READ_LATENCY = 3;

  // resets, synchronized once, then two registers to every partition
  logic       core_reset_sync_n;
  logic       ring_reset_sync_n;
  logic [3:0] tile_rst_n;
  logic [3:0] tile_ring_rst_n;
  logic       reduction_rst_n;
  logic       reduction_ring_rst_n;
  logic       top_rst_n;
  logic       top_ring_rst_n;

  // The reset synchronizers have no reset of their own.
  synchronizer #(.WIDTH(1)) u_core_reset_sync (
    .clk     (clk),
    .rst_n   (1'b1),
    .async_in(rst_n),
    .sync_out(core_reset_sync_n)
  );

  synchronizer #(.WIDTH(1)) u_ring_reset_sync (
    .clk     (ring_clk),
    .rst_n   (1'b1),
    .async_in(ring_rst_n),
    .sync_out(ring_reset_sync_n)
  );

  for (genvar tile = 0; tile < 4; tile++) begin : g_tile_reset
    reset_pipeline u_core (
      .clk        (clk),
      .reset_in_n (core_reset_sync_n),
      .reset_out_n(tile_rst_n[tile])
    );

    reset_pipeline u_ring (
      .clk        (ring_clk),
      .reset_in_n (ring_reset_sync_n),
      .reset_out_n(tile_ring_rst_n[tile])
    );
  end

  reset_pipeline u_reduction_reset (
    .clk        (clk),
    .reset_in_n (core_reset_sync_n),
    .reset_out_n(reduction_rst_n)
  );

  reset_pipeline u_reduction_ring_reset (
    .clk        (ring_clk),
    .reset_in_n (ring_reset_sync_n),
    .reset_out_n(reduction_ring_rst_n)
  );

  reset_pipeline u_top_reset (
    .clk        (clk),
    .reset_in_n (core_reset_sync_n),
    .reset_out_n(top_rst_n)
  );

  reset_pipeline u_top_ring_reset (
    .clk        (ring_clk),
    .reset_in_n (ring_reset_sync_n),
    .reset_out_n(top_ring_rst_n)
  );

  // tile-side link signals
  logic [3:0][33:0] w_tx_data;
  logic [3:0]       w_tx_valid;
  logic [3:0]       w_tx_credit;
  logic [3:0][33:0] w_rx_data;
  logic [3:0]       w_rx_valid;
  logic [3:0]       w_rx_credit;
  logic [3:0][33:0] e_tx_data;
  logic [3:0]       e_tx_valid;
  logic [3:0]       e_tx_credit;
  logic [3:0][33:0] e_rx_data;
  logic [3:0]       e_rx_valid;
  logic [3:0]       e_rx_credit;
  logic [3:0][33:0] n_tx_data;
  logic [3:0]       n_tx_valid;
  logic [3:0]       n_tx_credit;
  logic [3:0][33:0] n_rx_data;
  logic [3:0]       n_rx_valid;
  logic [3:0]       n_rx_credit;
  logic [3:0][33:0] s_tx_data;
  logic [3:0]       s_tx_valid;
  logic [3:0]       s_tx_credit;
  logic [3:0][33:0] s_rx_data;
  logic [3:0]       s_rx_valid;
  logic [3:0]       s_rx_credit;

  // neighbor links inside the cluster, flop to flop
  for (genvar tile = 0; tile < 3; tile++) begin : g_neighbor
    assign w_rx_data[tile + 1] = e_tx_data[tile];
    assign w_rx_valid[tile + 1] = e_tx_valid[tile];
    assign e_tx_credit[tile] = w_rx_credit[tile + 1];
    assign e_rx_data[tile] = w_tx_data[tile + 1];
    assign e_rx_valid[tile] = w_tx_valid[tile + 1];
    assign w_tx_credit[tile + 1] = e_rx_credit[tile];
  end

  // boundary links, one register each way
  boundary_link u_link_w (
    .clk           (clk),
    .rst_n         (top_rst_n),
    .scan_en       (scan_en),
    .port_tx_data  (link_w_tx_data),
    .port_tx_valid (link_w_tx_valid),
    .port_tx_credit(link_w_tx_credit),
    .port_rx_data  (link_w_rx_data),
    .port_rx_valid (link_w_rx_valid),
    .port_rx_credit(link_w_rx_credit),
    .tile_tx_data  (w_tx_data[0]),
    .tile_tx_valid (w_tx_valid[0]),
    .tile_tx_credit(w_tx_credit[0]),
    .tile_rx_data  (w_rx_data[0]),
    .tile_rx_valid (w_rx_valid[0]),
    .tile_rx_credit(w_rx_credit[0])
  );

  boundary_link u_link_e (
    .clk           (clk),
    .rst_n         (top_rst_n),
    .scan_en       (scan_en),
    .port_tx_data  (link_e_tx_data),
    .port_tx_valid (link_e_tx_valid),
    .port_tx_credit(link_e_tx_credit),
    .port_rx_data  (link_e_rx_data),
    .port_rx_valid (link_e_rx_valid),
    .port_rx_credit(link_e_rx_credit),
    .tile_tx_data  (e_tx_data[3]),
    .tile_tx_valid (e_tx_valid[3]),
    .tile_tx_credit(e_tx_credit[3]),
    .tile_rx_data  (e_rx_data[3]),
    .tile_rx_valid (e_rx_valid[3]),
    .tile_rx_credit(e_rx_credit[3])
  );

  boundary_link u_link_n0 (
    .clk           (clk),
    .rst_n         (top_rst_n),
    .scan_en       (scan_en),
    .port_tx_data  (link_n0_tx_data),
    .port_tx_valid (link_n0_tx_valid),
    .port_tx_credit(link_n0_tx_credit),
    .port_rx_data  (link_n0_rx_data),
    .port_rx_valid (link_n0_rx_valid),
    .port_rx_credit(link_n0_rx_credit),
    .tile_tx_data  (n_tx_data[0]),
    .tile_tx_valid (n_tx_valid[0]),
    .tile_tx_credit(n_tx_credit[0]),
    .tile_rx_data  (n_rx_data[0]),
    .tile_rx_valid (n_rx_valid[0]),
    .tile_rx_credit(n_rx_credit[0])
  );

  boundary_link u_link_n1 (
    .clk           (clk),
    .rst_n         (top_rst_n),
    .scan_en       (scan_en),
    .port_tx_data  (link_n1_tx_data),
    .port_tx_valid (link_n1_tx_valid),
    .port_tx_credit(link_n1_tx_credit),
    .port_rx_data  (link_n1_rx_data),
    .port_rx_valid (link_n1_rx_valid),
    .port_rx_credit(link_n1_rx_credit),
    .tile_tx_data  (n_tx_data[1]),
    .tile_tx_valid (n_tx_valid[1]),
    .tile_tx_credit(n_tx_credit[1]),
    .tile_rx_data  (n_rx_data[1]),
    .tile_rx_valid (n_rx_valid[1]),
    .tile_rx_credit(n_rx_credit[1])
  );

  boundary_link u_link_n2 (
    .clk           (clk),
    .rst_n         (top_rst_n),
    .scan_en       (scan_en),
    .port_tx_data  (link_n2_tx_data),
    .port_tx_valid (link_n2_tx_valid),
    .port_tx_credit(link_n2_tx_credit),
    .port_rx_data  (link_n2_rx_data),
    .port_rx_valid (link_n2_rx_valid),
    .port_rx_credit(link_n2_rx_credit),
    .tile_tx_data  (n_tx_data[2]),
    .tile_tx_valid (n_tx_valid[2]),
    .tile_tx_credit(n_tx_credit[2]),
    .tile_rx_data  (n_rx_data[2]),
    .tile_rx_valid (n_rx_valid[2]),
    .tile_rx_credit(n_rx_credit[2])
  );

  boundary_link u_link_n3 (
    .clk           (clk),
    .rst_n         (top_rst_n),
    .scan_en       (scan_en),
    .port_tx_data  (link_n3_tx_data),
    .port_tx_valid (link_n3_tx_valid),
    .port_tx_credit(link_n3_tx_credit),
    .port_rx_data  (link_n3_rx_data),
    .port_rx_valid (link_n3_rx_valid),
    .port_rx_credit(link_n3_rx_credit),
    .tile_tx_data  (n_tx_data[3]),
    .tile_tx_valid (n_tx_valid[3]),
    .tile_tx_credit(n_tx_credit[3]),
    .tile_rx_data  (n_rx_data[3]),
    .tile_rx_valid (n_rx_valid[3]),
    .tile_rx_credit(n_rx_credit[3])
  );

  boundary_link u_link_s0 (
    .clk           (clk),
    .rst_n         (top_rst_n),
    .scan_en       (scan_en),
    .port_tx_data  (link_s0_tx_data),
    .port_tx_valid (link_s0_tx_valid),
    .port_tx_credit(link_s0_tx_credit),
    .port_rx_data  (link_s0_rx_data),
    .port_rx_valid (link_s0_rx_valid),
    .port_rx_credit(link_s0_rx_credit),
    .tile_tx_data  (s_tx_data[0]),
    .tile_tx_valid (s_tx_valid[0]),
    .tile_tx_credit(s_tx_credit[0]),
    .tile_rx_data  (s_rx_data[0]),
    .tile_rx_valid (s_rx_valid[0]),
    .tile_rx_credit(s_rx_credit[0])
  );

  boundary_link u_link_s1 (
    .clk           (clk),
    .rst_n         (top_rst_n),
    .scan_en       (scan_en),
    .port_tx_data  (link_s1_tx_data),
    .port_tx_valid (link_s1_tx_valid),
    .port_tx_credit(link_s1_tx_credit),
    .port_rx_data  (link_s1_rx_data),
    .port_rx_valid (link_s1_rx_valid),
    .port_rx_credit(link_s1_rx_credit),
    .tile_tx_data  (s_tx_data[1]),
    .tile_tx_valid (s_tx_valid[1]),
    .tile_tx_credit(s_tx_credit[1]),
    .tile_rx_data  (s_rx_data[1]),
    .tile_rx_valid (s_rx_valid[1]),
    .tile_rx_credit(s_rx_credit[1])
  );

  boundary_link u_link_s2 (
    .clk           (clk),
    .rst_n         (top_rst_n),
    .scan_en       (scan_en),
    .port_tx_data  (link_s2_tx_data),
    .port_tx_valid (link_s2_tx_valid),
    .port_tx_credit(link_s2_tx_credit),
    .port_rx_data  (link_s2_rx_data),
    .port_rx_valid (link_s2_rx_valid),
    .port_rx_credit(link_s2_rx_credit),
    .tile_tx_data  (s_tx_data[2]),
    .tile_tx_valid (s_tx_valid[2]),
    .tile_tx_credit(s_tx_credit[2]),
    .tile_rx_data  (s_rx_data[2]),
    .tile_rx_valid (s_rx_valid[2]),
    .tile_rx_credit(s_rx_credit[2])
  );

  boundary_link u_link_s3 (
    .clk           (clk),
    .rst_n         (top_rst_n),
    .scan_en       (scan_en),
    .port_tx_data  (link_s3_tx_data),
    .port_tx_valid (link_s3_tx_valid),
    .port_tx_credit(link_s3_tx_credit),
    .port_rx_data  (link_s3_rx_data),
    .port_rx_valid (link_s3_rx_valid),
    .port_rx_credit(link_s3_rx_credit),
    .tile_tx_data  (s_tx_data[3]),
    .tile_tx_valid (s_tx_valid[3]),
    .tile_tx_credit(s_tx_credit[3]),
    .tile_rx_data  (s_rx_data[3]),
    .tile_rx_valid (s_rx_valid[3]),
    .tile_rx_credit(s_rx_credit[3])
  );

  // load wave, unload chain and halted bits
  logic [4:0]          wave_valid;
  logic [4:0]          wave_header;
  logic [4:0][127:0]   wave_data;
  logic [4:0][3:0]     chain_valid;
  logic [4:0][127:0]   chain_data;
  logic [4:0][3:0]     chain_halted;
  logic [3:0]          engine_halted;
  logic                engine_busy;
  logic [3:0]          engine_command;

  assign chain_valid[4] = '0;
  assign chain_data[4] = '0;
  assign chain_halted[4] = '0;

  dma_engine #(
    .READ_LATENCY(TILE_READ_LATENCY)
  ) u_dma_engine (
    .clk           (clk),
    .rst_n         (top_rst_n),
    .scan_en       (scan_en),
    .dma_in_tdata  (dma_in_tdata),
    .dma_in_tvalid (dma_in_tvalid),
    .dma_in_tready (dma_in_tready),
    .dma_in_tlast  (dma_in_tlast),
    .dma_out_tdata (dma_out_tdata),
    .dma_out_tvalid(dma_out_tvalid),
    .dma_out_tready(dma_out_tready),
    .dma_out_tlast (dma_out_tlast),
    .load_valid    (wave_valid[0]),
    .load_header   (wave_header[0]),
    .load_data     (wave_data[0]),
    .unload_data   (chain_data[0]),
    .unload_halted (chain_halted[0]),
    .halted        (engine_halted),
    .busy          (engine_busy),
    .command       (engine_command)
  );

  // partial sums and broadcast
  logic [3:0][33:0] psum_data;
  logic [3:0]       psum_valid;
  logic [3:0]       psum_credit;
  logic [31:0]      bcast_data;
  logic             bcast_valid;
  logic [3:0]       bcast_credit;

  // ring and scan order: top node, tiles 0 to 3, reduction
  logic [5:0][7:0]  ring_data;
  logic [5:0]       ring_frame;
  logic [4:0][7:0]  scan_chain;
  logic [4:0]       scan_ring_chain;

  ring_node #(
    .KIND       (NODE_TOP),
    .SNAPSHOTS  (1),
    .HAS_COMMAND(1'b0),
    .HAS_CONTROL(1'b0)
  ) u_ring_node (
    .ring_clk      (ring_clk),
    .ring_rst_n    (top_ring_rst_n),
    .ring_in_data  (ring_in_data),
    .ring_in_frame (ring_in_frame),
    .ring_out_data (ring_data[0]),
    .ring_out_frame(ring_frame[0]),
    .clk           (clk),
    .rst_n         (top_rst_n),
    .snapshot      ({20'd0, engine_command, 3'd0, engine_busy, engine_halted}),
    .command_valid (),
    .command_code  (),
    .control_enable()
  );

  pe_tile u_tile0 (
    .clk              (clk),
    .rst_n            (tile_rst_n[0]),
    .ring_clk         (ring_clk),
    .ring_rst_n       (tile_ring_rst_n[0]),
    .scan_en          (scan_en),
    .scan_in          (scan_in),
    .scan_out         (scan_chain[0]),
    .scan_ring_in     (scan_ring_in),
    .scan_ring_out    (scan_ring_chain[0]),
    .ring_in_data     (ring_data[0]),
    .ring_in_frame    (ring_frame[0]),
    .ring_out_data    (ring_data[1]),
    .ring_out_frame   (ring_frame[1]),
    .link_w_tx_data   (w_tx_data[0]),
    .link_w_tx_valid  (w_tx_valid[0]),
    .link_w_tx_credit (w_tx_credit[0]),
    .link_w_rx_data   (w_rx_data[0]),
    .link_w_rx_valid  (w_rx_valid[0]),
    .link_w_rx_credit (w_rx_credit[0]),
    .link_e_tx_data   (e_tx_data[0]),
    .link_e_tx_valid  (e_tx_valid[0]),
    .link_e_tx_credit (e_tx_credit[0]),
    .link_e_rx_data   (e_rx_data[0]),
    .link_e_rx_valid  (e_rx_valid[0]),
    .link_e_rx_credit (e_rx_credit[0]),
    .link_n_tx_data   (n_tx_data[0]),
    .link_n_tx_valid  (n_tx_valid[0]),
    .link_n_tx_credit (n_tx_credit[0]),
    .link_n_rx_data   (n_rx_data[0]),
    .link_n_rx_valid  (n_rx_valid[0]),
    .link_n_rx_credit (n_rx_credit[0]),
    .link_s_tx_data   (s_tx_data[0]),
    .link_s_tx_valid  (s_tx_valid[0]),
    .link_s_tx_credit (s_tx_credit[0]),
    .link_s_rx_data   (s_rx_data[0]),
    .link_s_rx_valid  (s_rx_valid[0]),
    .link_s_rx_credit (s_rx_credit[0]),
    .load_in_valid    (wave_valid[0]),
    .load_in_header   (wave_header[0]),
    .load_in_data     (wave_data[0]),
    .load_out_valid   (wave_valid[1]),
    .load_out_header  (wave_header[1]),
    .load_out_data    (wave_data[1]),
    .unload_in_valid  (chain_valid[1]),
    .unload_in_data   (chain_data[1]),
    .unload_in_halted (chain_halted[1]),
    .unload_out_valid (chain_valid[0]),
    .unload_out_data  (chain_data[0]),
    .unload_out_halted(chain_halted[0]),
    .psum_data        (psum_data[0]),
    .psum_valid       (psum_valid[0]),
    .psum_credit      (psum_credit[0]),
    .bcast_data       (bcast_data),
    .bcast_valid      (bcast_valid),
    .bcast_credit     (bcast_credit[0])
  );

  pe_tile u_tile1 (
    .clk              (clk),
    .rst_n            (tile_rst_n[1]),
    .ring_clk         (ring_clk),
    .ring_rst_n       (tile_ring_rst_n[1]),
    .scan_en          (scan_en),
    .scan_in          (scan_chain[0]),
    .scan_out         (scan_chain[1]),
    .scan_ring_in     (scan_ring_chain[0]),
    .scan_ring_out    (scan_ring_chain[1]),
    .ring_in_data     (ring_data[1]),
    .ring_in_frame    (ring_frame[1]),
    .ring_out_data    (ring_data[2]),
    .ring_out_frame   (ring_frame[2]),
    .link_w_tx_data   (w_tx_data[1]),
    .link_w_tx_valid  (w_tx_valid[1]),
    .link_w_tx_credit (w_tx_credit[1]),
    .link_w_rx_data   (w_rx_data[1]),
    .link_w_rx_valid  (w_rx_valid[1]),
    .link_w_rx_credit (w_rx_credit[1]),
    .link_e_tx_data   (e_tx_data[1]),
    .link_e_tx_valid  (e_tx_valid[1]),
    .link_e_tx_credit (e_tx_credit[1]),
    .link_e_rx_data   (e_rx_data[1]),
    .link_e_rx_valid  (e_rx_valid[1]),
    .link_e_rx_credit (e_rx_credit[1]),
    .link_n_tx_data   (n_tx_data[1]),
    .link_n_tx_valid  (n_tx_valid[1]),
    .link_n_tx_credit (n_tx_credit[1]),
    .link_n_rx_data   (n_rx_data[1]),
    .link_n_rx_valid  (n_rx_valid[1]),
    .link_n_rx_credit (n_rx_credit[1]),
    .link_s_tx_data   (s_tx_data[1]),
    .link_s_tx_valid  (s_tx_valid[1]),
    .link_s_tx_credit (s_tx_credit[1]),
    .link_s_rx_data   (s_rx_data[1]),
    .link_s_rx_valid  (s_rx_valid[1]),
    .link_s_rx_credit (s_rx_credit[1]),
    .load_in_valid    (wave_valid[1]),
    .load_in_header   (wave_header[1]),
    .load_in_data     (wave_data[1]),
    .load_out_valid   (wave_valid[2]),
    .load_out_header  (wave_header[2]),
    .load_out_data    (wave_data[2]),
    .unload_in_valid  (chain_valid[2]),
    .unload_in_data   (chain_data[2]),
    .unload_in_halted (chain_halted[2]),
    .unload_out_valid (chain_valid[1]),
    .unload_out_data  (chain_data[1]),
    .unload_out_halted(chain_halted[1]),
    .psum_data        (psum_data[1]),
    .psum_valid       (psum_valid[1]),
    .psum_credit      (psum_credit[1]),
    .bcast_data       (bcast_data),
    .bcast_valid      (bcast_valid),
    .bcast_credit     (bcast_credit[1])
  );

  pe_tile u_tile2 (
    .clk              (clk),
    .rst_n            (tile_rst_n[2]),
    .ring_clk         (ring_clk),
    .ring_rst_n       (tile_ring_rst_n[2]),
    .scan_en          (scan_en),
    .scan_in          (scan_chain[1]),
    .scan_out         (scan_chain[2]),
    .scan_ring_in     (scan_ring_chain[1]),
    .scan_ring_out    (scan_ring_chain[2]),
    .ring_in_data     (ring_data[2]),
    .ring_in_frame    (ring_frame[2]),
    .ring_out_data    (ring_data[3]),
    .ring_out_frame   (ring_frame[3]),
    .link_w_tx_data   (w_tx_data[2]),
    .link_w_tx_valid  (w_tx_valid[2]),
    .link_w_tx_credit (w_tx_credit[2]),
    .link_w_rx_data   (w_rx_data[2]),
    .link_w_rx_valid  (w_rx_valid[2]),
    .link_w_rx_credit (w_rx_credit[2]),
    .link_e_tx_data   (e_tx_data[2]),
    .link_e_tx_valid  (e_tx_valid[2]),
    .link_e_tx_credit (e_tx_credit[2]),
    .link_e_rx_data   (e_rx_data[2]),
    .link_e_rx_valid  (e_rx_valid[2]),
    .link_e_rx_credit (e_rx_credit[2]),
    .link_n_tx_data   (n_tx_data[2]),
    .link_n_tx_valid  (n_tx_valid[2]),
    .link_n_tx_credit (n_tx_credit[2]),
    .link_n_rx_data   (n_rx_data[2]),
    .link_n_rx_valid  (n_rx_valid[2]),
    .link_n_rx_credit (n_rx_credit[2]),
    .link_s_tx_data   (s_tx_data[2]),
    .link_s_tx_valid  (s_tx_valid[2]),
    .link_s_tx_credit (s_tx_credit[2]),
    .link_s_rx_data   (s_rx_data[2]),
    .link_s_rx_valid  (s_rx_valid[2]),
    .link_s_rx_credit (s_rx_credit[2]),
    .load_in_valid    (wave_valid[2]),
    .load_in_header   (wave_header[2]),
    .load_in_data     (wave_data[2]),
    .load_out_valid   (wave_valid[3]),
    .load_out_header  (wave_header[3]),
    .load_out_data    (wave_data[3]),
    .unload_in_valid  (chain_valid[3]),
    .unload_in_data   (chain_data[3]),
    .unload_in_halted (chain_halted[3]),
    .unload_out_valid (chain_valid[2]),
    .unload_out_data  (chain_data[2]),
    .unload_out_halted(chain_halted[2]),
    .psum_data        (psum_data[2]),
    .psum_valid       (psum_valid[2]),
    .psum_credit      (psum_credit[2]),
    .bcast_data       (bcast_data),
    .bcast_valid      (bcast_valid),
    .bcast_credit     (bcast_credit[2])
  );

  pe_tile u_tile3 (
    .clk              (clk),
    .rst_n            (tile_rst_n[3]),
    .ring_clk         (ring_clk),
    .ring_rst_n       (tile_ring_rst_n[3]),
    .scan_en          (scan_en),
    .scan_in          (scan_chain[2]),
    .scan_out         (scan_chain[3]),
    .scan_ring_in     (scan_ring_chain[2]),
    .scan_ring_out    (scan_ring_chain[3]),
    .ring_in_data     (ring_data[3]),
    .ring_in_frame    (ring_frame[3]),
    .ring_out_data    (ring_data[4]),
    .ring_out_frame   (ring_frame[4]),
    .link_w_tx_data   (w_tx_data[3]),
    .link_w_tx_valid  (w_tx_valid[3]),
    .link_w_tx_credit (w_tx_credit[3]),
    .link_w_rx_data   (w_rx_data[3]),
    .link_w_rx_valid  (w_rx_valid[3]),
    .link_w_rx_credit (w_rx_credit[3]),
    .link_e_tx_data   (e_tx_data[3]),
    .link_e_tx_valid  (e_tx_valid[3]),
    .link_e_tx_credit (e_tx_credit[3]),
    .link_e_rx_data   (e_rx_data[3]),
    .link_e_rx_valid  (e_rx_valid[3]),
    .link_e_rx_credit (e_rx_credit[3]),
    .link_n_tx_data   (n_tx_data[3]),
    .link_n_tx_valid  (n_tx_valid[3]),
    .link_n_tx_credit (n_tx_credit[3]),
    .link_n_rx_data   (n_rx_data[3]),
    .link_n_rx_valid  (n_rx_valid[3]),
    .link_n_rx_credit (n_rx_credit[3]),
    .link_s_tx_data   (s_tx_data[3]),
    .link_s_tx_valid  (s_tx_valid[3]),
    .link_s_tx_credit (s_tx_credit[3]),
    .link_s_rx_data   (s_rx_data[3]),
    .link_s_rx_valid  (s_rx_valid[3]),
    .link_s_rx_credit (s_rx_credit[3]),
    .load_in_valid    (wave_valid[3]),
    .load_in_header   (wave_header[3]),
    .load_in_data     (wave_data[3]),
    .load_out_valid   (wave_valid[4]),
    .load_out_header  (wave_header[4]),
    .load_out_data    (wave_data[4]),
    .unload_in_valid  (chain_valid[4]),
    .unload_in_data   (chain_data[4]),
    .unload_in_halted (chain_halted[4]),
    .unload_out_valid (chain_valid[3]),
    .unload_out_data  (chain_data[3]),
    .unload_out_halted(chain_halted[3]),
    .psum_data        (psum_data[3]),
    .psum_valid       (psum_valid[3]),
    .psum_credit      (psum_credit[3]),
    .bcast_data       (bcast_data),
    .bcast_valid      (bcast_valid),
    .bcast_credit     (bcast_credit[3])
  );

  // reduction partition, network behind a slice each way
  logic [33:0] net_out_data;
  logic        net_out_valid;
  logic        net_out_ready;
  logic [33:0] net_in_data;
  logic        net_in_valid;
  logic        net_in_ready;

  reduction u_reduction (
    .clk           (clk),
    .rst_n         (reduction_rst_n),
    .ring_clk      (ring_clk),
    .ring_rst_n    (reduction_ring_rst_n),
    .scan_en       (scan_en),
    .scan_in       (scan_chain[3]),
    .scan_out      (scan_chain[4]),
    .scan_ring_in  (scan_ring_chain[3]),
    .scan_ring_out (scan_ring_chain[4]),
    .ring_in_data  (ring_data[4]),
    .ring_in_frame (ring_frame[4]),
    .ring_out_data (ring_data[5]),
    .ring_out_frame(ring_frame[5]),
    .psum0_data    (psum_data[0]),
    .psum0_valid   (psum_valid[0]),
    .psum0_credit  (psum_credit[0]),
    .psum1_data    (psum_data[1]),
    .psum1_valid   (psum_valid[1]),
    .psum1_credit  (psum_credit[1]),
    .psum2_data    (psum_data[2]),
    .psum2_valid   (psum_valid[2]),
    .psum2_credit  (psum_credit[2]),
    .psum3_data    (psum_data[3]),
    .psum3_valid   (psum_valid[3]),
    .psum3_credit  (psum_credit[3]),
    .bcast_data    (bcast_data),
    .bcast_valid   (bcast_valid),
    .bcast_credit  (bcast_credit),
    .net_out_data  (net_out_data),
    .net_out_valid (net_out_valid),
    .net_out_ready (net_out_ready),
    .net_in_data   (net_in_data),
    .net_in_valid  (net_in_valid),
    .net_in_ready  (net_in_ready)
  );

  skid_slice #(
    .WIDTH(34)
  ) u_red_out_slice (
    .clk      (clk),
    .rst_n    (top_rst_n),
    .in_valid (net_out_valid),
    .in_ready (net_out_ready),
    .in_data  (net_out_data),
    .out_valid(red_out_valid),
    .out_ready(red_out_ready),
    .out_data (red_out_data)
  );

  // Take one returned sum at a time. red_in_ready stays low from the
  // accepted sum until the partition's action ends, so a second sum never
  // waits in the slice and the step-size latency counts from acceptance.
  logic red_slice_ready;
  logic red_accept;
  logic red_pending_q;
  logic red_passed_q;

  assign red_in_ready = red_slice_ready && !red_pending_q;
  assign red_accept = red_in_valid && red_in_ready;

  always_ff @(posedge clk) begin
    if (!top_rst_n) begin
      red_pending_q <= 1'b0;
      red_passed_q <= 1'b0;
    end else if (red_accept) begin
      red_pending_q <= 1'b1;
      red_passed_q <= 1'b0;
    end else if (net_in_valid && net_in_ready) begin
      red_passed_q <= 1'b1;
    end else if (red_passed_q && net_in_ready) begin
      red_pending_q <= 1'b0;
      red_passed_q <= 1'b0;
    end
  end

  skid_slice #(
    .WIDTH(34)
  ) u_red_in_slice (
    .clk      (clk),
    .rst_n    (top_rst_n),
    .in_valid (red_in_valid && !red_pending_q),
    .in_ready (red_slice_ready),
    .in_data  (red_in_data),
    .out_valid(net_in_valid),
    .out_ready(net_in_ready),
    .out_data (net_in_data)
  );

  assign ring_out_data = ring_data[5];
  assign ring_out_frame = ring_frame[5];
  assign scan_out = scan_chain[4];
  assign scan_ring_out = scan_ring_chain[4];

endmodule
