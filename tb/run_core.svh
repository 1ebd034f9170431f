// Workload, load and unload, arithmetic and hazard runs

  // Reset both domains and wait until every port is out of reset
  task automatic bench_begin(longint watchdog);
    watchdog_cycles = watchdog;
    set_stage("reset");
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    wait_cycles(20);
    wait_ring_cycles(10);
    ring_reset_release();
    core_reset_release();
    while (!core_settled || !ring_settled)
      @(posedge clk);
    wait_ring_cycles(2);
  endtask

  // Compare the tiles' counters with the model's counts
  //
  // Every active cycle either issues an instruction, holds D, or falls in
  // the fill after START and the drain behind HALT, so active cycles less
  // executed instructions and held cycles is a small constant.
  localparam int FILL_AND_DRAIN = 10;

  task automatic check_counters(string what);
    logic [31:0] issued;
    logic [31:0] active;
    logic [31:0] held;
    longint executed;
    wait_ring_cycles(SNAPSHOT_WAIT);
    for (int tile = 0; tile < tile_count; tile++) begin
      ring_read(HOP_TILE0 + tile, REG_SNAPSHOT1, issued);
      ring_read(HOP_TILE0 + tile, REG_SNAPSHOT2, active);
      ring_read(HOP_TILE0 + tile, REG_SNAPSHOT3, held);
      executed = case_info[INFO_EXECUTED + case_tile(tile)];
      if (issued != 32'(case_info[INFO_ISSUED + case_tile(tile)]))
        fail($sformatf("%s: tile %0d counted %0d issued operations, the model %0d", what, tile, issued,
                       case_info[INFO_ISSUED + case_tile(tile)]));
      if (longint'(active) < executed + longint'(held)
          || longint'(active) > executed + longint'(held) + FILL_AND_DRAIN)
        fail($sformatf("%s: tile %0d counted %0d active and %0d held cycles for %0d instructions", what, tile,
                       active, held, executed));
    end
  endtask

  // CG workload
  //
  // The stressed variant adds gaps on dma_in, backpressure on dma_out and
  // red_out and late returned sums. Its issue rate is not a figure.
  task automatic run_workload(bit stressed);
    int lowest;
    logic [31:0] issued;
    logic [31:0] active;
    logic [31:0] held;

    bench_begin(stressed ? 80000 : 60000);
    load_case("tests/cases/cg");
    net_auto_return = 1'b1;
    if (stressed) begin
      dma_in_gap_percent = 30;
      dma_out_ready_percent = 50;
      dma_out_stretch_permille = 5;
      net_ready_percent = 40;
      net_return_delay_max = 40;
      for (int link = 0; link < link_count; link++) begin
        link_pop_delay_max[link] = 30;
        link_send_gap_percent[link] = 50;
      end
    end
    queue_edge_inputs();
    load_and_start(4'hF);

    set_stage("running the CG programs");
    dma_wait(4'hF, 50000);
    wait_edge_outputs(2000);
    check_net_sums("workload");
    check_edge_outputs("workload");
    note($sformatf("%0d sums returned through the network", net_returned_count));

    set_stage("unloading omem");
    dma_unload_check(4'hF, 0, OMEM_WORDS, "workload omem");

    // issue rate from the tiles' counters
    set_stage("reading the counters");
    wait_ring_cycles(SNAPSHOT_WAIT);
    lowest = 100;
    for (int tile = 0; tile < tile_count; tile++) begin
      int percent;
      longint executed;
      ring_read(HOP_TILE0 + tile, REG_SNAPSHOT1, issued);
      ring_read(HOP_TILE0 + tile, REG_SNAPSHOT2, active);
      ring_read(HOP_TILE0 + tile, REG_SNAPSHOT3, held);
      executed = case_info[INFO_EXECUTED + tile];
      if (issued != 32'(case_info[INFO_ISSUED + tile]))
        fail($sformatf("tile %0d counted %0d issued operations, the model %0d", tile, issued,
                       case_info[INFO_ISSUED + tile]));
      if (longint'(active) < executed + longint'(held)
          || longint'(active) > executed + longint'(held) + FILL_AND_DRAIN)
        fail($sformatf("tile %0d counted %0d active and %0d held cycles for %0d instructions", tile, active, held,
                       executed));
      percent = active == 0 ? 0 : int'((64'(issued) * 100) / 64'(active));
      note($sformatf("tile %0d: %0d issued in %0d active cycles (%0d held), %0d%%", tile, issued, active,
                     held, percent));
      if (percent < lowest)
        lowest = percent;
    end
    if (!stressed) begin
      $display("FIGURE tile_issue_pct %0d", lowest);
      if (lowest < 85)
        fail($sformatf("lowest tile issue rate %0d%% is below 85%%", lowest));
    end
  endtask

  // Load and unload under backpressure

  logic [31:0] shadow [TILES][OMEM_WORDS];

  function automatic logic [31:0] random_word();
    return random_next();
  endfunction

  // Load count words at start into the tiles of mask, tracking them in shadow
  task automatic dma_random_load(int mask, int start, int count);
    logic [127:0] beat;
    dma_put(dma_header(CMD_LOAD_OMEM, mask, start, random_range(0, 3)), count == 0);
    for (int k = 0; k < count; k++) begin
      for (int tile = 0; tile < tile_count; tile++) begin
        beat[32 * tile +: 32] = random_word();
        if (mask[tile])
          shadow[tile][start + k] = beat[32 * tile +: 32];
      end
      dma_put(beat, k == count - 1);
    end
  endtask

  task automatic shadow_unload(int mask, int start, int length, string what);
    for (int tile = 0; tile < tile_count; tile++)
      for (int k = 0; k < OMEM_WORDS; k++) begin
        expect_image[tile][k] = shadow[tile][k];
        mask_image[tile][k] = 1'b1;
      end
    dma_unload_check(mask, start, length, what);
  endtask

  // Queue an unload and a WAIT with dma_out_tready low, then check both
  task automatic unload_then_wait(int start, int length);
    int ready_percent;
    int stretch_permille;
    ready_percent = dma_out_ready_percent;
    stretch_permille = dma_out_stretch_permille;
    dma_out_ready_percent = 0;
    dma_out_stretch_permille = 0;
    dma_put(dma_header(CMD_UNLOAD_OMEM, 4'hF, start, length), 1'b1);
    dma_put(dma_header(CMD_WAIT, 4'hF, 0, 0), 1'b1);
    wait_cycles(200);
    dma_out_ready_percent = ready_percent;
    dma_out_stretch_permille = stretch_permille;
    dma_collect(length + 1, 4000);
    for (int k = 0; k < collected.size(); k++) begin
      if (k == length) begin
        if (collected[k] != {1'b1, 124'h0, 4'hF})
          fail($sformatf("WAIT reply behind a %0d-beat unload is %033x", length, collected[k]));
      end else begin
        if (collected[k][128] != (k == length - 1))
          fail($sformatf("tlast is %0d on beat %0d of a %0d-beat unload ahead of a WAIT", collected[k][128], k,
                         length));
        for (int tile = 0; tile < tile_count; tile++)
          if (collected[k][32 * tile +: 32] != shadow[tile][start + k])
            fail($sformatf("unload ahead of a WAIT: tile %0d omem 0x%03x is %08x, expected %08x", tile,
                           start + k, collected[k][32 * tile +: 32], shadow[tile][start + k]));
      end
    end
  endtask

  task automatic run_dma();
    int count;
    logic [63:0] patch [$];

    bench_begin(50000);
    dma_in_gap_percent = 30;
    dma_out_ready_percent = 60;
    dma_out_stretch_permille = 8;

    // full-length omem packet, then one packet for every lane mask
    set_stage("omem loads for every lane mask");
    dma_random_load(4'hF, 0, OMEM_WORDS);
    for (int mask = 0; mask < 16; mask++) begin
      int length;
      int start;
      length = mask == 3 || mask == 12 ? 1 : random_range(2, 24);
      start = random_range(0, OMEM_WORDS - length);
      dma_random_load(mask, start, length);
    end

    // unloads for every lane mask, one beat, full length and empty
    set_stage("unloads for every lane mask");
    shadow_unload(4'hF, 0, OMEM_WORDS, "full unload");
    for (int mask = 0; mask < 16; mask++) begin
      int length;
      length = mask == 5 ? 1 : random_range(2, 40);
      shadow_unload(mask, random_range(0, OMEM_WORDS - length), length,
                    $sformatf("unload mask %x", mask));
    end
    shadow_unload(4'hF, 17, 0, "empty unload");
    shadow_unload(4'hF, OMEM_WORDS - 1, 1, "last word");

    // WAIT replies in every entry of the unload FIFO, over the words of an unload
    set_stage("WAIT replies in every unload FIFO entry");
    shadow_unload(4'hF, 200, UNLOAD_FIFO_DEPTH, "unload ahead of the WAIT replies");
    for (int k = 0; k < UNLOAD_FIFO_DEPTH; k++)
      dma_put(dma_header(CMD_WAIT, 4'hF, 0, 0), 1'b1);
    dma_collect(UNLOAD_FIFO_DEPTH, 4000);
    for (int k = 0; k < collected.size(); k++)
      if (collected[k] != {1'b1, 124'h0, 4'hF})
        fail($sformatf("WAIT reply %0d of %0d is %033x", k, UNLOAD_FIFO_DEPTH, collected[k]));

    // a WAIT behind unloads that fill the unload FIFO while dma_out_tready is low
    set_stage("WAIT behind an unload into a full FIFO");
    for (int length = UNLOAD_FIFO_DEPTH; length <= UNLOAD_FIFO_DEPTH + 3; length++)
      unload_then_wait(random_range(0, OMEM_WORDS - length), length);

    // packets that must be taken and ignored
    set_stage("ignored packets and beats");
    dma_put(dma_header(7, 4'hF, 0, 0), 1'b0);
    dma_put({4{32'hDEAD_0001}}, 1'b0);
    dma_put({4{32'hDEAD_0002}}, 1'b1);
    dma_put(dma_header(CMD_UNLOAD_OMEM, 4'hF, 40, 3), 1'b0);
    dma_put({4{32'hDEAD_0003}}, 1'b0);
    dma_put({4{32'hDEAD_0004}}, 1'b1);
    dma_collect(3, 4000);
    for (int k = 0; k < collected.size(); k++)
      for (int tile = 0; tile < tile_count; tile++)
        if (collected[k][32 * tile +: 32] != shadow[tile][40 + k])
          fail($sformatf("unload behind an ignored packet: tile %0d omem 0x%03x is %08x, expected %08x",
                         tile, 40 + k, collected[k][32 * tile +: 32], shadow[tile][40 + k]));
    dma_put(dma_header(CMD_WAIT, 4'h0, 0, 0), 1'b1);
    dma_collect(1, 2000);
    if (collected.size() == 1 && collected[0] != {1'b1, 124'h0, 4'hF})
      fail($sformatf("WAIT with an empty mask replied %033x", collected[0]));

    // header-only packets of every kind, and header-only commands with beats behind them
    dma_put(dma_header(9, 4'hF, 0, 0), 1'b1);
    dma_put(dma_header(CMD_LOAD_CMEM, 4'hF, 8, 0), 1'b1);
    dma_put(dma_header(CMD_LOAD_OMEM, 4'hF, 8, 0), 1'b1);
    dma_put(dma_header(CMD_START, 4'h0, 0, 0), 1'b0);
    dma_put({4{32'hDEAD_0005}}, 1'b1);
    dma_put(dma_header(CMD_UNLOAD_OMEM, 4'hF, 8, 0), 1'b0);
    dma_put({4{32'hDEAD_0006}}, 1'b0);
    dma_put({4{32'hDEAD_0007}}, 1'b1);
    dma_put(dma_header(CMD_WAIT, 4'h0, 0, 0), 1'b0);
    dma_put({4{32'hDEAD_0008}}, 1'b1);
    dma_collect(1, 2000);
    if (collected.size() == 1 && collected[0] != {1'b1, 124'h0, 4'hF})
      fail($sformatf("WAIT with beats behind its header replied %033x", collected[0]));
    shadow_unload(4'hF, 0, 64, "after ignored packets");

    // full control store through the load path, checked by running it
    set_stage("full cmem load and patch packets");
    load_case("tests/cases/dma");
    for (int tile = 0; tile < tile_count; tile++) begin
      read_words($sformatf("tests/cases/dma/tile%0d.base.hex", tile), CMEM_WORDS, count);
      for (int k = 0; k < CMEM_WORDS; k++)
        cmem_image[tile][k] = file_words[k][63:0];
    end
    read_words("tests/cases/dma/patch.hex", -1, count);
    if (count == 0 || count % 5 != 0)
      fail($sformatf("tests/cases/dma/patch.hex holds %0d words", count));
    for (int k = 0; k < count; k++)
      patch.push_back(file_words[k][63:0]);
    dma_load_cmem(4'hF, 0, CMEM_WORDS);
    for (int k = 0; k + 4 < patch.size(); k += 5) begin
      logic [127:0] low;
      logic [127:0] high;
      int beats;
      for (int tile = 0; tile < tile_count; tile++) begin
        low[32 * tile +: 32] = patch[k + 1 + tile][31:0];
        high[32 * tile +: 32] = patch[k + 1 + tile][63:32];
      end
      beats = int'(patch[k][19:16]);
      dma_put(dma_header(CMD_LOAD_CMEM, int'(patch[k][3:0]), int'(patch[k][15:4]), 0), 1'b0);
      dma_put(low, beats == 1);
      if (beats >= 2)
        dma_put(high, beats == 2);
      if (beats == 3)
        dma_put(~low, 1'b1);
    end
    dma_load_omem(4'hF, 0, OMEM_WORDS);
    dma_start(4'hF, 0);
    dma_wait(4'hF, 20000);
    dma_unload_check(4'hF, 512, 512, "results of the loaded programs");
    check_counters("dma");
  endtask

  // Multiply-add and divide vectors

  task automatic run_fpvec();
    bench_begin(15000);
    load_case("tests/cases/fpvec");
    set_stage("loading the vectors");
    dma_load_cmem(4'hF, 0, CMEM_WORDS);
    dma_load_omem(4'hF, 0, OMEM_WORDS);
    dma_start(4'hF, 0);
    set_stage("running the vectors");
    dma_unload_check(4'hF, 768, 256, "fpvec results");
    dma_wait(4'hF, 20000);
    check_counters("fpvec");
  endtask

  // Pipeline hazards
  //
  // The unload follows START with no WAIT between them, so its reads start
  // as soon as the engine sees the tiles halted. Every program writes its
  // last result to 0x3FF just before its HALT.
  //
  // The programs are rotated over the tiles, so that every tile runs each
  // of them once. Counters are cleared before each rotation.
  task automatic run_hazards();
    bench_begin(40000);
    for (int rotation = 0; rotation < TILES; rotation++) begin
      case_rotation = rotation;
      load_case("tests/cases/hazards");
      if (rotation > 0)
        for (int tile = 0; tile < tile_count; tile++) begin
          ring_write(HOP_TILE0 + tile, REG_COMMAND, 32'h1);
          ring_wait_idle(HOP_TILE0 + tile, 8);
        end
      load_and_start(4'hF);
      set_stage($sformatf("rotation %0d, unloading behind the HALT", rotation));
      dma_unload_check(4'hF, 1023, 1, "last result before HALT");
      dma_wait(4'hF, 20000);
      dma_unload_check(4'hF, 0, OMEM_WORDS, $sformatf("hazard results, rotation %0d", rotation));
      check_counters($sformatf("hazards, rotation %0d", rotation));
    end
    case_rotation = 0;
  endtask
