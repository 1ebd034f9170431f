// Ring and reset runs

  localparam logic [31:0] TILE_HALTED_AT_ZERO = 32'h0000_0001;

  function automatic logic [31:0] node_id(int hop);
    logic [7:0] kind;
    kind = hop == HOP_TOP ? NODE_TOP : hop == HOP_REDUCTION ? NODE_REDUCTION : NODE_TILE;
    return {16'h0, REVISION, kind};
  endfunction

  // Configuration ring

  task automatic run_ring();
    logic [31:0] value;
    bit ok;
    logic [31:0] issued [TILES];
    logic [31:0] active [TILES];
    int wait_pc;

    bench_begin(60000);
    ring_idle_random = 1'b1;
    load_case("tests/cases/ring");
    wait_pc = int'(case_info[INFO_EXTRA]);

    // every node by hop count, and frames that pass every node
    set_stage("ID of every node");
    for (int hop = 0; hop < RING_NODES; hop++)
      ring_expect(hop, REG_ID, node_id(hop), "ID");
    ring_read(RING_NODES, REG_ID, value);
    ring_read(RING_NODES + 1, REG_STATUS, value);
    ring_read(255, REG_ID, value);
    ring_write(RING_NODES + 2, REG_CONTROL, 32'h1234_5678);

    // reset values and missing registers
    set_stage("reset values and missing registers");
    for (int hop = 0; hop < RING_NODES; hop++) begin
      ring_expect(hop, REG_STATUS, 32'h0, "STATUS after reset");
      ring_expect(hop, 8, 32'h0, "missing register 0x08");
      ring_expect(hop, 63, 32'h0, "missing register 0x3F");
    end
    for (int tile = 0; tile < tile_count; tile++) begin
      ring_expect(HOP_TILE0 + tile, REG_COMMAND, 32'h0, "tile COMMAND after reset");
      ring_expect(HOP_TILE0 + tile, REG_CONTROL, 32'h1, "tile CONTROL after reset");
      ring_expect(HOP_TILE0 + tile, REG_SNAPSHOT0, TILE_HALTED_AT_ZERO, "tile status after reset");
    end
    ring_expect(HOP_REDUCTION, REG_COMMAND, 32'h0, "reduction COMMAND after reset");
    ring_expect(HOP_REDUCTION, REG_SNAPSHOT0, 32'h0, "reduction status after reset");
    ring_expect(HOP_REDUCTION, REG_SNAPSHOT1, 32'h0, "numerator after reset");
    ring_expect(HOP_REDUCTION, REG_SNAPSHOT2, 32'h0, "missing reduction SNAPSHOT2");
    ring_expect(HOP_TOP, REG_SNAPSHOT0, 32'h0000_000F, "top status after reset");
    ring_expect(HOP_TOP, REG_SNAPSHOT1, 32'h0, "missing top SNAPSHOT1");
    ring_write(HOP_TILE0, 63, 32'hFFFF_FFFF);
    ring_expect(HOP_TILE0, 63, 32'h0, "write to a missing register");
    ring_write(HOP_TILE0 + 1, REG_SNAPSHOT1, 32'h5555_5555);
    ring_expect(HOP_TILE0 + 1, REG_SNAPSHOT1, 32'h0, "write to a read-only register");

    // counters off in tile 2, then run the programs
    set_stage("status and counters of running tiles");
    ring_write(HOP_TILE0 + 2, REG_CONTROL, 32'h0);
    ring_expect(HOP_TILE0 + 2, REG_CONTROL, 32'h0, "CONTROL written 0");
    load_and_start(4'hF);
    wait_cycles(400);
    wait_ring_cycles(SNAPSHOT_WAIT);
    ring_expect(HOP_TILE0, REG_SNAPSHOT0, {7'h0, 9'(wait_pc), 14'h0, 2'b10},
                "tile 0 waiting in D with its sign flag set");
    dma_put(dma_header(CMD_WAIT, 4'hF, 0, 0), 1'b1);
    wait_cycles(100);
    wait_ring_cycles(SNAPSHOT_WAIT);
    ring_expect(HOP_TOP, REG_SNAPSHOT0, {20'h0, 4'(CMD_WAIT), 3'h0, 1'b1, 4'hE},
                "top status holding WAIT for tile 0");
    link_send(LINK_N0, edge_in_words[LINK_N0][0]);
    dma_collect(1, 4000);
    if (collected.size() == 1 && collected[0] != {1'b1, 124'h0, 4'hF})
      fail($sformatf("WAIT reply %033x", collected[0]));
    dma_unload_check(4'h1, 768, 1, "word taken from n0");
    wait_ring_cycles(SNAPSHOT_WAIT);
    ring_read(HOP_TILE0, REG_SNAPSHOT0, value);
    if (value[1:0] != 2'b11)
      fail($sformatf("tile 0 status %08x after its HALT, expected halted with the sign flag set", value));
    for (int tile = 0; tile < tile_count; tile++) begin
      logic [31:0] held;
      ring_read(HOP_TILE0 + tile, REG_SNAPSHOT1, issued[tile]);
      ring_read(HOP_TILE0 + tile, REG_SNAPSHOT2, active[tile]);
      ring_read(HOP_TILE0 + tile, REG_SNAPSHOT3, held);
      if (tile == 2) begin
        if (issued[tile] != 0 || active[tile] != 0 || held != 0)
          fail($sformatf("tile 2 counted with CONTROL 0: %0d, %0d, %0d", issued[tile], active[tile], held));
      end else begin
        if (issued[tile] != 32'(case_info[INFO_ISSUED + tile]))
          fail($sformatf("tile %0d counted %0d issued operations, the model %0d", tile, issued[tile],
                         case_info[INFO_ISSUED + tile]));
        if (active[tile] < issued[tile] || held >= active[tile])
          fail($sformatf("tile %0d counters out of range: active %0d, held %0d", tile, active[tile], held));
      end
    end

    // command 1 clears one tile's counters only
    set_stage("counter clear by command");
    ring_write(HOP_TILE0 + 1, REG_COMMAND, 32'h1);
    ring_wait_idle(HOP_TILE0 + 1, 8);
    ring_expect(HOP_TILE0 + 1, REG_COMMAND, 32'h1, "COMMAND read back");
    wait_ring_cycles(SNAPSHOT_WAIT);
    for (int reg_index = REG_SNAPSHOT1; reg_index <= REG_SNAPSHOT3; reg_index++)
      ring_expect(HOP_TILE0 + 1, reg_index, 32'h0, "tile 1 counter after command 1");
    ring_expect(HOP_TILE0 + 3, REG_SNAPSHOT1, issued[3], "tile 3 counter after tile 1's clear");

    // other command codes leave the counters alone
    set_stage("commands other than the counter clear");
    ring_write(HOP_TILE0, REG_COMMAND, 32'h2);
    ring_write(HOP_TILE0 + 3, REG_COMMAND, 32'hF);
    ring_wait_idle(HOP_TILE0, 8);
    ring_wait_idle(HOP_TILE0 + 3, 8);
    wait_ring_cycles(SNAPSHOT_WAIT);
    for (int tile = 0; tile < tile_count; tile += 3) begin
      ring_expect(HOP_TILE0 + tile, REG_SNAPSHOT1, issued[tile], "issued operations after another command");
      ring_expect(HOP_TILE0 + tile, REG_SNAPSHOT2, active[tile], "active cycles after another command");
    end

    // reduction command 1 clears the numerator
    set_stage("numerator clear by command");
    net_return(2'd1, 32'h4049_0FDB, 1);
    wait_cycles(200);
    wait_ring_cycles(SNAPSHOT_WAIT);
    ring_expect(HOP_REDUCTION, REG_SNAPSHOT1, 32'h4049_0FDB, "numerator kept by tag 1");
    ring_write(HOP_REDUCTION, REG_COMMAND, 32'h2);
    ring_wait_idle(HOP_REDUCTION, 8);
    wait_ring_cycles(SNAPSHOT_WAIT);
    ring_expect(HOP_REDUCTION, REG_SNAPSHOT1, 32'h4049_0FDB, "numerator after command 2");
    ring_write(HOP_REDUCTION, REG_COMMAND, 32'h1);
    ring_wait_idle(HOP_REDUCTION, 8);
    wait_ring_cycles(SNAPSHOT_WAIT);
    ring_expect(HOP_REDUCTION, REG_SNAPSHOT1, 32'h0, "numerator after command 1");

    // a frame that arrives with done set is taken by no node
    set_stage("frames already done");
    ring_send(HOP_TILE0, 1'b1, REG_CONTROL, 32'h0, 1'b1);
    ring_reply(HOP_TILE0, 1'b1, REG_CONTROL, 32'h0, value, ok, 1'b1);
    ring_expect(HOP_TILE0, REG_CONTROL, 32'h1, "CONTROL after a frame with done set");

    // an action waiting for room in the broadcast FIFOs shows in the status
    set_stage("reduction action held by full broadcast FIFOs");
    for (int k = 0; k < 4; k++)
      net_return(2'd0, 32'h3F80_0000 + 32'(k), 1);
    wait_cycles(300);
    wait_ring_cycles(SNAPSHOT_WAIT);
    ring_expect(HOP_REDUCTION, REG_SNAPSHOT0, 32'h1, "reduction status with an action held");

    // a command stays busy through a core reset, and a second write is ignored
    set_stage("busy command across a core reset");
    core_reset_assert();
    wait_ring_cycles(2);
    ring_write(HOP_TILE0 + 3, REG_COMMAND, 32'h3);
    ring_expect(HOP_TILE0 + 3, REG_STATUS, 32'h1, "STATUS while the core is in reset");
    ring_write(HOP_TILE0 + 3, REG_COMMAND, 32'h1);
    ring_expect(HOP_TILE0 + 3, REG_COMMAND, 32'h3, "COMMAND after a write while busy");
    ring_expect(HOP_TILE0 + 3, REG_STATUS, 32'h1, "STATUS still busy");
    core_reset_release();
    wait_cycles(20);
    ring_wait_idle(HOP_TILE0 + 3, 4);
    ring_expect(HOP_TILE0 + 3, REG_COMMAND, 32'h3, "COMMAND after the core reset");
    ring_expect(HOP_TILE0 + 2, REG_CONTROL, 32'h0, "CONTROL kept through the core reset");
    wait_ring_cycles(SNAPSHOT_WAIT);
    ring_expect(HOP_REDUCTION, REG_SNAPSHOT0, 32'h0, "reduction status after the core reset");

    // START at another PC runs the code there, kept in cmem through the reset
    set_stage("START at another PC");
    dma_start(4'h8, int'(case_info[INFO_EXTRA + 1]));
    dma_wait(4'h8, 4000);
    expect_image[3][1008] = 32'(case_info[INFO_EXTRA + 2]);
    mask_image[3][1008] = 1'b1;
    dma_unload_check(4'h8, 1008, 1, "word written by the code at the start PC");
  endtask

  // Core reset alone

  task automatic run_reset_core();
    longint accepted_before;
    longint accepted_data;
    logic [31:0] pattern_a [TILES][OMEM_WORDS];

    bench_begin(30000);
    load_case("tests/cases/reset_core");
    for (int tile = 0; tile < tile_count; tile++) begin
      link_pop_delay_min[LINK_N0 + tile] = 1;
      link_pop_delay_max[LINK_N0 + tile] = 4;
    end
    net_auto_return = 1'b1;

    // a reduction cut while the alpha divide runs
    set_stage("reduction cut by a core reset");
    load_and_start(4'hF);
    for (int tile = 0; tile < tile_count; tile++) begin
      link_send(LINK_N0 + tile, edge_in_words[LINK_N0 + tile][0]);
      link_send(LINK_N0 + tile, edge_in_words[LINK_N0 + tile][1]);
    end
    while (net_return_accept_edge.size() < 2 && cycle < 20000)
      @(posedge clk);
    if (net_return_accept_edge.size() < 2)
      fail("the alpha sum was never returned");
    core_reset_assert();
    link_word_in_reset[LINK_N0] = 1'b1;
    wait_cycles(30);
    if (link_word_in_reset[LINK_N0])
      fail("the bench could not send a link word during the core reset");

    // the first word on a link is sampled in the first cycle after the reset
    link_clear_records();
    net_sums.delete();
    net_sum_valid_edge.delete();
    net_return_accept_edge.delete();
    net_auto_return = 1'b1;
    link_send(LINK_N0, edge_in_words[LINK_N0][0]);
    link_early_send = 1'b1;
    core_reset_release();
    wait_cycles(12);
    link_early_send = 1'b0;
    if (link_sent(LINK_N0) == 0 || link_send_edge[LINK_N0][0] != core_release_edge + 4)
      fail("the bench could not send the first link word in the first cycle after the reset");
    wait_ring_cycles(SNAPSHOT_WAIT);
    ring_expect(HOP_REDUCTION, REG_SNAPSHOT1, 32'h0, "numerator after the core reset");
    for (int tile = 0; tile < tile_count; tile++)
      ring_expect(HOP_TILE0 + tile, REG_SNAPSHOT0, TILE_HALTED_AT_ZERO, "tile status after the core reset");
    if (net_sums.size() != 0)
      fail($sformatf("%0d sums left the cluster after the core reset", net_sums.size()));

    // the programs kept in the SRAMs run again from the start
    set_stage("reduction after the core reset");
    for (int tile = 0; tile < tile_count; tile++)
      for (int k = tile == 0 ? 1 : 0; k < edge_in_count[LINK_N0 + tile]; k++)
        link_send(LINK_N0 + tile, edge_in_words[LINK_N0 + tile][k]);
    dma_start(4'hF, 0);
    dma_wait(4'hF, 10000);
    wait_edge_outputs(1000);
    check_net_sums("after the core reset");
    check_edge_outputs("after the core reset");
    dma_unload_check(4'hF, 768, 1, "result after the core reset");

    // a load packet cut by a core reset, with a ring command written meanwhile
    set_stage("load packet cut by a core reset");
    ring_write(HOP_TILE0 + 2, REG_CONTROL, 32'h0);
    for (int tile = 0; tile < tile_count; tile++)
      for (int k = 0; k < OMEM_WORDS; k++) begin
        pattern_a[tile][k] = random_next();
        omem_image[tile][k] = pattern_a[tile][k];
      end
    dma_load_omem(4'hF, 0, OMEM_WORDS);
    dma_drain(4000);
    for (int tile = 0; tile < tile_count; tile++)
      for (int k = 0; k < OMEM_WORDS; k++)
        omem_image[tile][k] = random_next();
    dma_in_gap_percent = 20;
    accepted_before = dma_in_accepted;
    dma_load_omem(4'hF, 0, 512);
    while (dma_in_accepted < accepted_before + 1 + 120)
      @(posedge clk);
    core_reset_assert();
    accepted_data = dma_in_accepted - accepted_before - 1;
    dma_in_gap_percent = 0;
    wait_cycles(20);
    ring_write(HOP_TILE0 + 1, REG_COMMAND, 32'h1);
    ring_expect(HOP_TILE0 + 1, REG_STATUS, 32'h1, "STATUS of a command written in core reset");
    dma_put(dma_header(CMD_LOAD_OMEM, 4'hF, 600, 0), 1'b0);
    for (int k = 0; k < 8; k++)
      dma_put({4{32'h3F80_0000 + 32'(k)}}, k == 7);
    core_reset_release();
    wait_cycles(12);
    if (dma_in_first_edge != core_release_edge + 4)
      fail($sformatf("the first header after the core reset was taken at edge %0d, not in the first cycle (edge %0d)",
                     dma_in_first_edge, core_release_edge + 4));
    ring_wait_idle(HOP_TILE0 + 1, 8);
    ring_expect(HOP_TILE0 + 1, REG_COMMAND, 32'h1, "COMMAND written in core reset");
    ring_expect(HOP_TILE0 + 2, REG_CONTROL, 32'h0, "CONTROL kept through the core reset");
    dma_drain(2000);

    // words beyond the cut keep the first pattern, the header after the reset wrote its own
    for (int tile = 0; tile < tile_count; tile++)
      for (int k = 0; k < OMEM_WORDS; k++) begin
        mask_image[tile][k] = 1'b1;
        if (k >= 600 && k < 608)
          expect_image[tile][k] = 32'h3F80_0000 + 32'(k - 600);
        else if (k < accepted_data - 16)
          expect_image[tile][k] = omem_image[tile][k];
        else if (k < accepted_data + 1)
          mask_image[tile][k] = 1'b0;
        else
          expect_image[tile][k] = pattern_a[tile][k];
      end
    note($sformatf("load packet cut after %0d data beats", accepted_data));
    dma_unload_check(4'hF, 0, OMEM_WORDS, "omem after the cut packet");

    // an unload cut by a core reset leaves nothing behind
    set_stage("unload cut by a core reset");
    dma_out_ready_percent = 30;
    dma_put(dma_header(CMD_UNLOAD_OMEM, 4'hF, 0, OMEM_WORDS), 1'b1);
    while (dma_out_beats.size() < 100)
      @(posedge clk);
    core_reset_assert();
    wait_cycles(40);
    dma_out_beats.delete();
    dma_out_ready_percent = 100;
    core_reset_release();
    dma_unload_check(4'hF, 600, 8, "unload after the cut unload");
    wait_cycles(200);
    if (dma_out_beats.size() != 0)
      fail($sformatf("%0d extra beats on dma_out after the cut unload", dma_out_beats.size()));
  endtask

  // Ring reset alone

  task automatic run_reset_ring();
    logic [31:0] value;
    int before_pause;
    bit ok;

    bench_begin(45000);
    load_case("tests/cases/reset_ring");
    before_pause = int'(case_info[INFO_EXTRA]);
    load_and_start(4'hF);

    // clear the counters of tiles 0, 1 and 3 while they wait for a word
    set_stage("counter clear while the tiles wait");
    wait_cycles(300);
    for (int tile = 0; tile < tile_count; tile++)
      if (tile != 2) begin
        ring_write(HOP_TILE0 + tile, REG_COMMAND, 32'h1);
        ring_wait_idle(HOP_TILE0 + tile, 8);
      end
    ring_write(HOP_TILE0 + 3, REG_CONTROL, 32'h0);
    for (int tile = 0; tile < tile_count; tile++)
      if (tile != 2)
        link_send(LINK_N0 + tile, edge_in_words[LINK_N0 + tile][0]);

    // a load of a word that the programs read last must wait for every halt
    dma_put(dma_header(CMD_LOAD_OMEM, 4'hF, 256, 0), 1'b0);
    dma_put({4{32'h4120_0000}}, 1'b1);
    wait_cycles(300);

    // cut a command frame to tile 2 with a ring reset while the loops run
    set_stage("ring reset in mid-frame");
    ring_check_stream = 1'b0;
    ring_send(HOP_TILE0 + 2, 1'b1, REG_COMMAND, 32'h1);
    wait_ring_cycles(2);
    ring_reset_assert();
    ring_send(HOP_TILE0, 1'b0, REG_ID, 32'h0);
    wait_ring_cycles(12);
    ring_frames_out.delete();

    // a frame in the first ring cycle after the reset ends
    ring_frames_sent = 0;
    ring_frames_out_count = 0;
    ring_in_queue.delete();
    ring_in_not_before = 64'h7FFF_FFFF_FFFF_FFFF;
    ring_send(HOP_TILE0 + 1, 1'b0, REG_ID, 32'h0);
    @(negedge ring_clk);
    ring_rst_n = 1'b1;
    ring_in_not_before = ring_cycle + 3;
    ring_reply(HOP_TILE0 + 1, 1'b0, REG_ID, 32'h0, value, ok);
    if (ok && value != node_id(HOP_TILE0 + 1))
      fail($sformatf("frame in the first ring cycle after the reset read ID %08x", value));
    ring_in_not_before = 0;
    ring_check_stream = 1'b1;

    // ring registers are back at their reset values
    set_stage("ring registers after the ring reset");
    for (int tile = 0; tile < tile_count; tile++) begin
      ring_expect(HOP_TILE0 + tile, REG_STATUS, 32'h0, "STATUS after the ring reset");
      ring_expect(HOP_TILE0 + tile, REG_COMMAND, 32'h0, "COMMAND after the ring reset");
      ring_expect(HOP_TILE0 + tile, REG_CONTROL, 32'h1, "CONTROL after the ring reset");
    end

    // the core ran on undisturbed
    set_stage("programs after the ring reset");
    link_send(LINK_N0 + 2, edge_in_words[LINK_N0 + 2][0]);
    dma_wait(4'hF, 20000);
    for (int tile = 0; tile < tile_count; tile++)
      expect_image[tile][256] = 32'h4120_0000;
    dma_unload_check(4'hF, 0, OMEM_WORDS, "results across the ring reset");
    wait_ring_cycles(SNAPSHOT_WAIT);
    for (int tile = 0; tile < tile_count; tile++) begin
      longint total;
      total = case_info[INFO_ISSUED + tile];
      ring_read(HOP_TILE0 + tile, REG_SNAPSHOT1, value);
      if (tile == 2) begin
        note($sformatf("tile 2 counted %0d, so the command cut by the ring reset was %s", value,
                       value == 32'(total) ? "dropped" : "taken"));
        if (value != 32'(total) && value != 32'(total - before_pause))
          fail($sformatf("tile 2 counted %0d after a command cut by the ring reset, expected %0d or %0d",
                         value, total, total - before_pause));
      end else if (tile == 3) begin
        if (value == 0 || value > 32'(total - before_pause))
          fail($sformatf("tile 3 counted %0d after CONTROL returned to 1", value));
      end else if (value != 32'(total - before_pause)) begin
        fail($sformatf("tile %0d counted %0d issued operations since its clear, expected %0d", tile, value,
                       total - before_pause));
      end
    end

    // commands after the ring reset are taken once
    set_stage("commands after the ring reset");
    ring_write(HOP_TILE0, REG_COMMAND, 32'h1);
    ring_wait_idle(HOP_TILE0, 8);
    wait_ring_cycles(SNAPSHOT_WAIT);
    ring_expect(HOP_TILE0, REG_SNAPSHOT1, 32'h0, "tile 0 counter after a command following the ring reset");
    ring_write(HOP_TILE0 + 2, REG_COMMAND, 32'h1);
    ring_wait_idle(HOP_TILE0 + 2, 8);
    wait_ring_cycles(SNAPSHOT_WAIT);
    ring_expect(HOP_TILE0 + 2, REG_SNAPSHOT1, 32'h0, "tile 2 counter after a command following the ring reset");

    run_ring_reset_in_core_reset();
  endtask

  // Ring reset inside a core reset
  //
  // The ring reset ends while the core is still in reset, and every node then
  // takes a COMMAND write. Each write must stay busy until the core reset
  // ends and be taken once after it, so the reduction's clear must not come
  // again after a later returned N.
  localparam logic [31:0] KEPT_NUMERATOR = 32'h4049_0FDB;

  task automatic run_ring_reset_in_core_reset();
    int accepted;

    set_stage("ring reset inside a core reset");
    core_reset_assert();
    wait_cycles(20);
    ring_reset_assert();
    wait_ring_cycles(10);
    ring_reset_release();
    while (!ring_settled)
      @(posedge ring_clk);
    wait_ring_cycles(2);

    // write every COMMAND while the core is still in reset
    set_stage("commands written in the core reset after the ring reset");
    for (int hop = HOP_TILE0; hop <= HOP_REDUCTION; hop++)
      ring_write(hop, REG_COMMAND, 32'h1);
    for (int hop = HOP_TILE0; hop <= HOP_REDUCTION; hop++)
      ring_expect(hop, REG_STATUS, 32'h1, "STATUS of a command written in the core reset after a ring reset");
    if (!core_in_reset)
      fail("the core left its reset before the commands were checked");

    // release the core and let every node take its command
    core_reset_release();
    while (!core_settled)
      @(posedge clk);
    for (int hop = HOP_TILE0; hop <= HOP_REDUCTION; hop++) begin
      ring_wait_idle(hop, 8);
      ring_expect(hop, REG_COMMAND, 32'h1, "COMMAND written in the core reset after a ring reset");
    end

    // keep N after the clear and check that no second clear follows
    set_stage("numerator kept after the command was taken");
    accepted = net_return_accept_edge.size();
    net_return(TAG_KEEP, KEPT_NUMERATOR, 1);
    while (net_return_accept_edge.size() == accepted)
      @(posedge clk);
    for (int k = 0; k < 3; k++) begin
      wait_ring_cycles(SNAPSHOT_WAIT);
      ring_expect(HOP_REDUCTION, REG_SNAPSHOT1, KEPT_NUMERATOR, "numerator after the clear was taken");
    end
  endtask
