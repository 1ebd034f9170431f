// Port models of the cluster testbench

  // Core reset tracking
  //
  // A reset pin reaches the registers four edges after it changes when the
  // bench moves it half a cycle away from the edge. The port checks below
  // count edges from the pin, so the design must be in reset from the sixth
  // edge after assertion up to the fourth edge after release.
  int core_low_edges = 0;
  int core_high_edges = 0;
  bit core_in_reset = 1'b1;
  bit core_settled = 1'b0;
  longint core_release_edge = 0;

  always @(posedge clk) begin
    int low_edges;
    int high_edges;
    bit in_reset;

    low_edges = core_low_edges;
    high_edges = core_high_edges;
    if (!rst_n) begin
      low_edges++;
      high_edges = 0;
    end else begin
      high_edges++;
      if (high_edges > 6)
        low_edges = 0;
    end
    in_reset = low_edges >= 6 && (!rst_n || high_edges <= 4);
    core_low_edges <= low_edges;
    core_high_edges <= high_edges;
    core_in_reset <= in_reset;
    core_settled <= rst_n && high_edges >= 6;
    if (rst_n && high_edges == 1)
      core_release_edge <= cycle;

    // check ports while the core is in reset
    if (in_reset) begin
      if (dma_in_tready)
        fail("dma_in_tready is 1 in core reset");
      if (red_in_ready)
        fail("red_in_ready is 1 in core reset");
      if (dma_out_tvalid)
        fail("dma_out_tvalid is 1 in core reset");
      if (red_out_valid)
        fail("red_out_valid is 1 in core reset");
      for (int k = 0; k < LINKS; k++) begin
        if (link_rx_credit[k])
          fail($sformatf("link_%s_rx_credit pulses in core reset", link_name[k]));
        if (link_tx_valid[k])
          fail($sformatf("link_%s_tx_valid is 1 in core reset", link_name[k]));
      end
    end
  end

  // Reset the bench's DMA, network and neighbor models with the cluster
  task automatic core_reset_assert();
    @(negedge clk);
    rst_n = 1'b0;
    dma_in_queue.delete();
    net_returns.delete();
    net_return_due.delete();
    for (int k = 0; k < LINKS; k++)
      link_send_head[k] = link_send_tail[k];
  endtask

  task automatic core_reset_release();
    @(negedge clk);
    rst_n = 1'b1;
  endtask

  // Ring reset tracking, on the same rule as the core
  int ring_low_edges = 0;
  int ring_high_edges = 0;
  bit ring_in_reset = 1'b1;
  bit ring_settled = 1'b0;

  always @(posedge ring_clk) begin
    int low_edges;
    int high_edges;
    bit in_reset;

    low_edges = ring_low_edges;
    high_edges = ring_high_edges;
    if (!ring_rst_n) begin
      low_edges++;
      high_edges = 0;
    end else begin
      high_edges++;
      if (high_edges > 6)
        low_edges = 0;
    end
    in_reset = low_edges >= 6 && (!ring_rst_n || high_edges <= 4);
    ring_low_edges <= low_edges;
    ring_high_edges <= high_edges;
    ring_in_reset <= in_reset;
    ring_settled <= ring_rst_n && high_edges >= 6;

    if (in_reset && ring_out_frame)
      fail("ring_out_frame is 1 in ring reset");
  end

  task automatic ring_reset_assert();
    @(negedge ring_clk);
    ring_rst_n = 1'b0;
  endtask

  task automatic ring_reset_release();
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
  endtask

  // Data inputs carry random words while their valid is low, from a
  // generator of their own so that the runs' other choices stay the same
  logic [31:0] idle_state = 32'h2545_F491;

  function automatic logic [31:0] idle_next();
    idle_state = idle_state ^ (idle_state << 13);
    idle_state = idle_state ^ (idle_state >> 17);
    idle_state = idle_state ^ (idle_state << 5);
    return idle_state;
  endfunction

  // DMA load stream
  logic [128:0] dma_in_queue [$];
  int dma_in_gap_percent = 0;
  longint dma_in_accepted = 0;
  longint dma_in_accept_edge = 0;
  longint dma_in_first_edge = -1;

  always @(posedge clk) begin
    if (!rst_n) begin
      dma_in_tvalid <= 1'b0;
      dma_in_first_edge = -1;
    end else begin
      bit holding;

      holding = dma_in_tvalid && !dma_in_tready;
      if (dma_in_tvalid && dma_in_tready) begin
        dma_in_accepted++;
        dma_in_accept_edge = cycle;
        if (dma_in_first_edge < 0)
          dma_in_first_edge = cycle;
        if (dma_in_queue.size() > 0)
          void'(dma_in_queue.pop_front());
      end
      if (!holding) begin
        if (dma_in_queue.size() > 0 && !random_percent(dma_in_gap_percent)) begin
          dma_in_tvalid <= 1'b1;
          dma_in_tlast <= dma_in_queue[0][128];
          dma_in_tdata <= dma_in_queue[0][127:0];
        end else begin
          dma_in_tvalid <= 1'b0;
          dma_in_tlast <= idle_next() % 2 == 1;
          dma_in_tdata <= {idle_next(), idle_next(), idle_next(), idle_next()};
        end
      end
    end
  end

  // DMA unload stream
  logic [128:0] dma_out_beats [$];
  int dma_out_ready_percent = 100;
  int dma_out_stretch_permille = 0;
  int dma_out_stretch_left = 0;
  bit dma_out_stalled = 1'b0;
  logic [128:0] dma_out_stalled_beat = '0;

  always @(posedge clk) begin
    if (!rst_n) begin
      dma_out_tready <= 1'b0;
      dma_out_stalled <= 1'b0;
      dma_out_stretch_left = 0;
    end else begin
      if (dma_out_stalled && core_settled
          && (!dma_out_tvalid || {dma_out_tlast, dma_out_tdata} != dma_out_stalled_beat))
        fail("dma_out_tvalid fell or the beat changed before it was taken");
      if (dma_out_tvalid && dma_out_tready && core_settled)
        dma_out_beats.push_back({dma_out_tlast, dma_out_tdata});
      dma_out_stalled <= dma_out_tvalid && !dma_out_tready;
      dma_out_stalled_beat <= {dma_out_tlast, dma_out_tdata};

      // long low stretches and random gaps
      if (dma_out_stretch_left > 0) begin
        dma_out_stretch_left--;
        dma_out_tready <= 1'b0;
      end else if (random_permille(dma_out_stretch_permille)) begin
        dma_out_stretch_left = random_range(20, 300);
        dma_out_tready <= 1'b0;
      end else begin
        dma_out_tready <= random_percent(dma_out_ready_percent);
      end
    end
  end

  // Reduction network
  logic [33:0] net_sums [$];
  longint net_sum_valid_edge [$];
  longint net_sum_count = 0;
  int net_ready_percent = 100;
  bit net_auto_return = 1'b0;
  int net_return_delay_min = 2;
  int net_return_delay_max = 8;
  logic [33:0] net_returns [$];
  longint net_return_due [$];
  longint net_return_accept_edge [$];
  longint net_returned_count = 0;
  bit red_out_stalled = 1'b0;
  logic [33:0] red_out_stalled_data = '0;
  longint red_out_valid_since = -1;

  always @(posedge clk) begin
    if (!rst_n) begin
      red_out_ready <= 1'b0;
      red_in_valid <= 1'b0;
      red_out_stalled <= 1'b0;
      red_out_valid_since = -1;
    end else begin
      // sums out
      if (red_out_stalled && core_settled && (!red_out_valid || red_out_data != red_out_stalled_data))
        fail("red_out_valid fell or red_out_data changed before the sum was taken");
      if (red_out_valid && red_out_valid_since < 0)
        red_out_valid_since = cycle;
      if (red_out_valid && red_out_ready && core_settled) begin
        net_sums.push_back(red_out_data);
        net_sum_valid_edge.push_back(red_out_valid_since);
        net_sum_count++;
        red_out_valid_since = -1;
        if (net_auto_return) begin
          longint due;
          due = cycle + random_range(net_return_delay_min, net_return_delay_max);
          if (net_return_due.size() > 0 && net_return_due[$] > due)
            due = net_return_due[$];
          net_returns.push_back(red_out_data);
          net_return_due.push_back(due);
        end
      end
      red_out_stalled <= red_out_valid && !red_out_ready;
      red_out_stalled_data <= red_out_data;
      red_out_ready <= random_percent(net_ready_percent);

      // returned sums in
      if (red_in_valid && red_in_ready) begin
        net_return_accept_edge.push_back(cycle);
        net_returned_count++;
        void'(net_returns.pop_front());
        void'(net_return_due.pop_front());
        red_in_valid <= 1'b0;
        red_in_data <= 34'({idle_next(), idle_next()});
      end
      if (!(red_in_valid && !red_in_ready)) begin
        if (net_returns.size() > 0 && net_return_due[0] <= cycle && core_settled) begin
          red_in_valid <= 1'b1;
          red_in_data <= net_returns[0];
        end else begin
          red_in_valid <= 1'b0;
          red_in_data <= 34'({idle_next(), idle_next()});
        end
      end
    end
  end

  task automatic net_return(logic [1:0] tag, logic [31:0] value, int delay);
    net_returns.push_back({tag, value});
    net_return_due.push_back(cycle + delay);
  endtask

  // Edge link neighbors
  //
  // Each neighbor starts with LINK_FIFO_DEPTH credits toward the cluster and
  // pops the cluster's words after a random delay, returning one credit a pop.
  // A word from the cluster that arrives with every credit taken is an error.
  // Records are plain arrays with counts, because this Verilator mishandles
  // unpacked arrays of queues indexed in loops.
  localparam int LINK_RECORD = 4096;
  int link_outstanding [LINKS];
  int link_credits [LINKS];
  logic [33:0] link_send_words [LINKS][LINK_RECORD];
  longint link_send_edge [LINKS][LINK_RECORD];
  int link_send_head [LINKS];
  int link_send_tail [LINKS];
  logic [33:0] link_got [LINKS][LINK_RECORD];
  longint link_got_edge [LINKS][LINK_RECORD];
  int link_got_count [LINKS];
  longint link_pop_due [LINKS][LINK_RECORD];
  int link_pop_head [LINKS];
  int link_pop_tail [LINKS];
  int link_pop_delay_min [LINKS];
  int link_pop_delay_max [LINKS];
  bit link_pop_hold [LINKS];
  int link_send_gap_percent [LINKS];
  int link_peak_outstanding [LINKS];
  bit link_early_send = 1'b0;
  bit link_word_in_reset [LINKS];

  initial begin
    for (int k = 0; k < LINKS; k++) begin
      link_tx_credit[k] = 1'b0;
      link_rx_valid[k] = 1'b0;
      link_rx_data[k] = '0;
      link_pop_delay_min[k] = 1;
      link_pop_delay_max[k] = 1;
      link_pop_hold[k] = 1'b0;
      link_send_gap_percent[k] = 0;
      link_outstanding[k] = 0;
      link_credits[k] = DEPTH;
      link_send_head[k] = 0;
      link_send_tail[k] = 0;
      link_got_count[k] = 0;
      link_pop_head[k] = 0;
      link_pop_tail[k] = 0;
      link_peak_outstanding[k] = 0;
      link_word_in_reset[k] = 1'b0;
    end
  end

  always @(posedge clk) begin
    for (int k = 0; k < LINKS; k++) begin
      if (!rst_n) begin
        // a word that arrives in reset must be dropped
        if (link_word_in_reset[k] && core_in_reset) begin
          link_rx_valid[k] <= 1'b1;
          link_rx_data[k] <= 34'h2_DEAD_BEEF;
          link_word_in_reset[k] = 1'b0;
        end else begin
          link_rx_valid[k] <= 1'b0;
        end
        link_tx_credit[k] <= 1'b0;
        link_outstanding[k] = 0;
        link_credits[k] = DEPTH;
        link_pop_head[k] = link_pop_tail[k];
      end else if (core_settled || (link_early_send && core_high_edges >= 3)) begin
        // words from the cluster
        if (link_tx_valid[k]) begin
          longint due;
          if (link_outstanding[k] >= DEPTH)
            fail($sformatf("link_%s sent a word with no credit (%0d words outstanding)",
                           link_name[k], link_outstanding[k]));
          link_outstanding[k]++;
          if (link_outstanding[k] > link_peak_outstanding[k])
            link_peak_outstanding[k] = link_outstanding[k];
          if (link_got_count[k] < LINK_RECORD) begin
            link_got[k][link_got_count[k]] = link_tx_data[k];
            link_got_edge[k][link_got_count[k]] = cycle;
            link_got_count[k]++;
          end
          due = cycle + random_range(link_pop_delay_min[k], link_pop_delay_max[k]);
          if (link_pop_head[k] != link_pop_tail[k]
              && link_pop_due[k][(link_pop_tail[k] + LINK_RECORD - 1) % LINK_RECORD] >= due)
            due = link_pop_due[k][(link_pop_tail[k] + LINK_RECORD - 1) % LINK_RECORD] + 1;
          link_pop_due[k][link_pop_tail[k]] = due;
          link_pop_tail[k] = (link_pop_tail[k] + 1) % LINK_RECORD;
        end

        // pop one word and return its credit
        if (!link_pop_hold[k] && link_pop_head[k] != link_pop_tail[k]
            && link_pop_due[k][link_pop_head[k]] <= cycle) begin
          link_pop_head[k] = (link_pop_head[k] + 1) % LINK_RECORD;
          link_outstanding[k]--;
          link_tx_credit[k] <= 1'b1;
        end else begin
          link_tx_credit[k] <= 1'b0;
        end

        // credits from the cluster
        if (link_rx_credit[k]) begin
          link_credits[k]++;
          if (link_credits[k] > DEPTH)
            fail($sformatf("link_%s_rx_credit returned more credits than words sent", link_name[k]));
        end

        // words to the cluster
        if (link_credits[k] > 0 && link_send_head[k] < link_send_tail[k]
            && !random_percent(link_send_gap_percent[k])) begin
          link_rx_valid[k] <= 1'b1;
          link_rx_data[k] <= link_send_words[k][link_send_head[k]];
          link_send_edge[k][link_send_head[k]] = cycle + 1;
          link_send_head[k]++;
          link_credits[k]--;
        end else begin
          link_rx_valid[k] <= 1'b0;
          link_rx_data[k] <= 34'({idle_next(), idle_next()});
        end
      end else begin
        link_tx_credit[k] <= 1'b0;
        link_rx_valid[k] <= 1'b0;
      end
    end
  end

  task automatic link_send(int link, logic [33:0] word);
    if (link_send_tail[link] < LINK_RECORD) begin
      link_send_words[link][link_send_tail[link]] = word;
      link_send_tail[link]++;
    end else begin
      fail($sformatf("link_%s: more than %0d words to send", link_name[link], LINK_RECORD));
    end
  endtask

  // Words sent to the cluster on a link so far
  function automatic int link_sent(int link);
    return link_send_head[link];
  endfunction

  task automatic link_clear_records();
    for (int k = 0; k < LINKS; k++) begin
      link_send_head[k] = 0;
      link_send_tail[k] = 0;
      link_got_count[k] = 0;
    end
  endtask

  // Configuration ring
  //
  // A frame is kept as 48 bits with byte 0 (hop count) in bits 7:0. The
  // stream passes six node registers, so every byte outside a frame must
  // come out six ring cycles after it went in.
  localparam int RING_NODES = 6;
  logic [8:0] ring_in_queue [$];
  longint ring_in_not_before = 0;
  bit ring_idle_random = 1'b0;
  logic [8:0] ring_history [$];
  bit ring_check_stream = 1'b1;
  int ring_stream_skip = 0;
  int ring_expect_frame_bytes = 0;
  logic [47:0] ring_frames_out [$];
  longint ring_frames_out_count = 0;
  longint ring_frames_sent = 0;
  int ring_out_byte = -1;
  logic [47:0] ring_out_assembly = '0;

  always @(posedge ring_clk) begin
    logic [8:0] sampled;
    logic [8:0] expected;

    // stream check against the input six cycles earlier
    sampled = {ring_in_frame, ring_in_data};
    ring_history.push_back(sampled);
    if (ring_history.size() > RING_NODES + 1)
      void'(ring_history.pop_front());
    if (!ring_rst_n || !ring_settled) begin
      ring_stream_skip = 2 * RING_NODES;
      ring_expect_frame_bytes = 0;
    end else if (ring_stream_skip > 0) begin
      ring_stream_skip--;
    end else if (ring_history.size() == RING_NODES + 1) begin
      expected = ring_history[0];
      if (expected[8]) begin
        if (!ring_out_frame && ring_check_stream)
          fail($sformatf("ring frame marker went in at ring cycle %0d and did not come out %0d cycles later",
                         ring_cycle - RING_NODES, RING_NODES));
        ring_expect_frame_bytes = 5;
      end else if (ring_expect_frame_bytes > 0) begin
        ring_expect_frame_bytes--;
        if (ring_out_frame && ring_check_stream)
          fail("ring_out_frame is 1 inside a frame");
      end else if (ring_check_stream && {ring_out_frame, ring_out_data} != expected) begin
        fail($sformatf("ring byte outside a frame changed: in %03x, out %03x", expected,
                       {ring_out_frame, ring_out_data}));
      end
    end

    // collect frames
    if (!ring_rst_n) begin
      ring_out_byte = -1;
    end else if (ring_out_frame) begin
      ring_out_assembly = {40'h0, ring_out_data};
      ring_out_byte = 1;
    end else if (ring_out_byte > 0) begin
      ring_out_assembly[8 * ring_out_byte +: 8] = ring_out_data;
      ring_out_byte++;
      if (ring_out_byte == 6) begin
        ring_frames_out.push_back(ring_out_assembly);
        ring_frames_out_count++;
        ring_out_byte = -1;
      end
    end

    // drive the next byte
    if (ring_in_queue.size() > 0 && (!ring_in_queue[0][8] || ring_cycle >= ring_in_not_before)) begin
      logic [8:0] byte_in;
      byte_in = ring_in_queue.pop_front();
      {ring_in_frame, ring_in_data} <= byte_in;
    end else begin
      ring_in_frame <= 1'b0;
      ring_in_data <= ring_idle_random ? 8'(random_next()) : 8'h00;
    end
  end
