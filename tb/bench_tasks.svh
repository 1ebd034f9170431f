// Shared testbench tasks

  // Waiting

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_ring_cycles(int count);
    repeat (count) @(posedge ring_clk);
  endtask

  task automatic set_stage(string name);
    stage = name;
    note(name);
  endtask

  // Case files
  //
  // Every file is read with $readmemh into a buffer whose entries carry a
  // marker bit above the data. Entries that keep the marker were not in the
  // file, which gives the word count. A missing file reads as zero words.
  localparam int FILE_WORDS = 8192;
  logic [64:0] file_words [FILE_WORDS];

  logic [63:0] cmem_image [TILES][CMEM_WORDS];
  logic [31:0] omem_image [TILES][OMEM_WORDS];
  logic [31:0] expect_image [TILES][OMEM_WORDS];
  logic mask_image [TILES][OMEM_WORDS];
  logic [33:0] net_expect [$];
  logic [31:0] bcast_expect [$];
  logic [33:0] edge_in_words [LINKS][LINK_RECORD];
  int edge_in_count [LINKS];
  logic [33:0] edge_out_expect [LINKS][LINK_RECORD];
  int edge_out_count [LINKS];
  longint case_info [64];

  // case.hex holds one count a line: sums on red_out, broadcast words, words
  // into the ten edge links (w, e, n0 to n3, s0 to s3), words out of them,
  // issued operations and executed instructions of each tile, the final
  // numerator, then entries of the run's own
  localparam int INFO_NET = 0;
  localparam int INFO_BCAST = 1;
  localparam int INFO_EDGE_IN = 2;
  localparam int INFO_EDGE_OUT = 12;
  localparam int INFO_ISSUED = 22;
  localparam int INFO_EXECUTED = 26;
  localparam int INFO_NUMERATOR = 30;
  localparam int INFO_EXTRA = 31;

  task automatic read_words(string path, int expected, output int count);
    for (int k = 0; k < FILE_WORDS; k++)
      file_words[k] = {1'b1, 64'h0};
    $readmemh(path, file_words);
    count = 0;
    while (count < FILE_WORDS && !file_words[count][64])
      count++;
    if (expected >= 0 && count != expected)
      fail($sformatf("%s holds %0d words, expected %0d", path, count, expected));
  endtask

  // A rotation r gives tile i the files of tile (i + r) % 4
  int case_rotation = 0;

  function automatic int case_tile(int tile);
    return (tile + case_rotation) % TILES;
  endfunction

  task automatic load_tile_files(string folder, bit with_expect, string results = "");
    int count;
    if (results == "")
      results = folder;
    for (int tile = 0; tile < tile_count; tile++) begin
      read_words($sformatf("%s/tile%0d.cmem.hex", folder, case_tile(tile)), CMEM_WORDS, count);
      for (int k = 0; k < CMEM_WORDS; k++)
        cmem_image[tile][k] = file_words[k][63:0];
      read_words($sformatf("%s/tile%0d.omem.hex", folder, case_tile(tile)), OMEM_WORDS, count);
      for (int k = 0; k < OMEM_WORDS; k++)
        omem_image[tile][k] = file_words[k][31:0];
      if (with_expect) begin
        read_words($sformatf("%s/tile%0d.expect.hex", results, case_tile(tile)), OMEM_WORDS, count);
        for (int k = 0; k < OMEM_WORDS; k++)
          expect_image[tile][k] = file_words[k][31:0];
        read_words($sformatf("%s/tile%0d.mask.hex", results, case_tile(tile)), OMEM_WORDS, count);
        for (int k = 0; k < OMEM_WORDS; k++)
          mask_image[tile][k] = file_words[k][0];
      end
    end
  endtask

  // Divide rule of the reduction partition that the bench expects
  //
  // A case whose results follow the rule keeps the results under the B1
  // rule in its b1 folder, beside the inputs that both rules share.
  localparam bit B1_DIVIDE_RULE = 1'b0;

  function automatic string rule_results(string folder);
    return B1_DIVIDE_RULE ? {folder, "/b1"} : folder;
  endfunction

  // Read a folder written by the case generators, with its counts in case.hex
  //
  // The expected results come from the results folder if one is given.
  task automatic load_case(string folder, string results = "");
    int count;
    string other;
    if ($value$plusargs("case=%s", other)) begin
      folder = other;
      results = "";
    end
    if (results == "")
      results = folder;
    set_stage(results == folder ? $sformatf("reading %s", folder)
                                : $sformatf("reading %s with the results in %s", folder, results));
    read_words({results, "/case.hex"}, -1, count);
    if (count < INFO_EXTRA)
      fail($sformatf("%s/case.hex holds %0d entries, expected at least %0d", results, count, INFO_EXTRA));
    for (int k = 0; k < 64; k++)
      case_info[k] = k < count ? longint'(file_words[k][63:0]) : 0;
    load_tile_files(folder, 1'b1, results);

    read_words({results, "/net.hex"}, int'(case_info[INFO_NET]), count);
    net_expect.delete();
    for (int k = 0; k < count; k++)
      net_expect.push_back(file_words[k][33:0]);
    read_words({results, "/bcast.hex"}, int'(case_info[INFO_BCAST]), count);
    bcast_expect.delete();
    for (int k = 0; k < count; k++)
      bcast_expect.push_back(file_words[k][31:0]);

    for (int link = 0; link < link_count; link++) begin
      edge_in_count[link] = 0;
      edge_out_count[link] = 0;
      if (case_info[INFO_EDGE_IN + link] > 0) begin
        read_words($sformatf("%s/edge_in_%s.hex", folder, link_name[link]),
                   int'(case_info[INFO_EDGE_IN + link]), count);
        for (int k = 0; k < count && k < LINK_RECORD; k++)
          edge_in_words[link][k] = file_words[k][33:0];
        edge_in_count[link] = count < LINK_RECORD ? count : LINK_RECORD;
      end
      if (case_info[INFO_EDGE_OUT + link] > 0) begin
        read_words($sformatf("%s/edge_out_%s.hex", results, link_name[link]),
                   int'(case_info[INFO_EDGE_OUT + link]), count);
        for (int k = 0; k < count && k < LINK_RECORD; k++)
          edge_out_expect[link][k] = file_words[k][33:0];
        edge_out_count[link] = count < LINK_RECORD ? count : LINK_RECORD;
      end
    end
  endtask

  // DMA packets

  function automatic logic [127:0] dma_header(int command, int mask, int address, int length);
    logic [127:0] header;
    header = '0;
    header[3:0] = 4'(command);
    header[7:4] = 4'(mask);
    header[25:16] = 10'(address);
    header[47:32] = 16'(length);
    return header;
  endfunction

  task automatic dma_put(logic [127:0] data, bit last);
    dma_in_queue.push_back({last, data});
  endtask

  task automatic dma_drain(int timeout = 20000);
    longint limit;
    limit = cycle + timeout;
    while ((dma_in_queue.size() > 0 || dma_in_tvalid) && cycle < limit)
      @(posedge clk);
    if (dma_in_queue.size() > 0 || dma_in_tvalid)
      fail($sformatf("dma_in stalled with %0d beats left (stage %s)", dma_in_queue.size(), stage));
  endtask

  // Queue a LOAD_CMEM packet of count words from cmem_image
  task automatic dma_load_cmem(int mask, int start, int count);
    logic [127:0] low;
    logic [127:0] high;
    dma_put(dma_header(CMD_LOAD_CMEM, mask, start, 0), count == 0);
    for (int k = 0; k < count; k++) begin
      for (int tile = 0; tile < tile_count; tile++) begin
        low[32 * tile +: 32] = cmem_image[tile][start + k][31:0];
        high[32 * tile +: 32] = cmem_image[tile][start + k][63:32];
      end
      dma_put(low, 1'b0);
      dma_put(high, k == count - 1);
    end
  endtask

  // Queue a LOAD_OMEM packet of count words from omem_image
  task automatic dma_load_omem(int mask, int start, int count);
    logic [127:0] beat;
    dma_put(dma_header(CMD_LOAD_OMEM, mask, start, 0), count == 0);
    for (int k = 0; k < count; k++) begin
      for (int tile = 0; tile < tile_count; tile++)
        beat[32 * tile +: 32] = omem_image[tile][start + k];
      dma_put(beat, k == count - 1);
    end
  endtask

  task automatic dma_start(int mask, int pc);
    dma_put(dma_header(CMD_START, mask, pc, 0), 1'b1);
  endtask

  // Take count beats from the unload stream, in order
  logic [128:0] collected [$];

  task automatic dma_collect(int count, int timeout);
    longint limit;
    limit = cycle + timeout;
    collected.delete();
    while (collected.size() < count && cycle < limit) begin
      if (dma_out_beats.size() > 0)
        collected.push_back(dma_out_beats.pop_front());
      else
        @(posedge clk);
    end
    if (collected.size() < count)
      fail($sformatf("dma_out gave %0d of %0d beats within %0d cycles (stage %s)",
                     collected.size(), count, timeout, stage));
  endtask

  // WAIT for the named tiles, then check the reply beat
  task automatic dma_wait(int mask, int timeout);
    dma_put(dma_header(CMD_WAIT, mask, 0, 0), 1'b1);
    dma_collect(1, timeout);
    if (collected.size() == 1) begin
      logic [128:0] reply;
      reply = collected[0];
      if (!reply[128])
        fail("WAIT reply without tlast");
      if (reply[127:4] != '0 || (reply[3:0] & 4'(mask)) != 4'(mask))
        fail($sformatf("WAIT reply %032x for mask %x", reply[127:0], mask));
    end
  endtask

  // UNLOAD length words and compare them with expect_image under mask_image
  task automatic dma_unload_check(int mask, int start, int length, string what);
    int mismatches;
    mismatches = 0;
    dma_put(dma_header(CMD_UNLOAD_OMEM, mask, start, length), 1'b1);
    dma_collect(length, 40 * length + 2000);
    for (int k = 0; k < collected.size(); k++) begin
      if (collected[k][128] != (k == length - 1)) begin
        fail($sformatf("%s: tlast is %0d on unload beat %0d of %0d", what, collected[k][128], k, length));
        mismatches++;
      end
      for (int tile = 0; tile < tile_count; tile++) begin
        logic [31:0] got;
        logic [31:0] want;
        int address;
        address = start + k;
        got = collected[k][32 * tile +: 32];
        if (!mask[tile])
          want = 32'h0;
        else if (!mask_image[tile][address])
          continue;
        else
          want = expect_image[tile][address];
        if (got !== want) begin
          mismatches++;
          if (mismatches <= mismatch_lines)
            fail($sformatf("%s: tile %0d omem 0x%03x is %08x, expected %08x", what, tile, address, got, want));
        end
      end
    end
    if (mismatches > mismatch_lines)
      fail($sformatf("%s: %0d mismatches in all", what, mismatches));
    else if (mismatches == 0)
      note($sformatf("%s: %0d unload beats match", what, length));
  endtask

  // Load a case's images into every tile, start them at 0 and wait
  task automatic load_and_start(int mask);
    set_stage("loading cmem and omem");
    dma_load_cmem(mask, 0, CMEM_WORDS);
    dma_load_omem(mask, 0, OMEM_WORDS);
    dma_start(mask, 0);
    dma_drain(20000);
  endtask

  // Configuration ring
  //
  // One access sends a six-byte frame and waits for the frame it becomes.
  // Frames come out in order, so the n-th frame sent is the n-th out.
  longint ring_frames_taken = 0;

  task automatic ring_resync();
    ring_in_queue.delete();
    wait_ring_cycles(2 * RING_NODES + 4);
    ring_frames_out.delete();
    ring_frames_out_count = 0;
    ring_frames_taken = 0;
    ring_frames_sent = 0;
  endtask

  task automatic ring_send(int hop, bit write, int address, logic [31:0] data, bit done = 1'b0);
    ring_in_queue.push_back({1'b1, 8'(hop)});
    ring_in_queue.push_back({1'b0, write, done, 6'(address)});
    for (int k = 0; k < 4; k++)
      ring_in_queue.push_back({1'b0, data[8 * k +: 8]});
    ring_frames_sent++;
  endtask

  task automatic ring_reply(int hop, bit write, int address, logic [31:0] data, output logic [31:0] value,
                            output bit ok, input bit done = 1'b0);
    longint limit;
    logic [47:0] frame;
    logic [7:0] want_hop;
    limit = ring_cycle + 80;
    while (ring_frames_out.size() == 0 && ring_cycle < limit)
      @(posedge ring_clk);
    ok = 1'b0;
    value = 32'h0;
    if (ring_frames_out.size() == 0) begin
      fail($sformatf("no ring frame came back for hop %0d address %0d", hop, address));
      return;
    end
    frame = ring_frames_out.pop_front();
    ring_frames_taken++;
    want_hop = hop >= RING_NODES ? 8'(hop - RING_NODES) : 8'h00;
    value = frame[47:16];
    if (frame[7:0] != want_hop || frame[15] != write || frame[14] != (done || hop < RING_NODES)
        || frame[13:8] != 6'(address)) begin
      fail($sformatf("ring frame for hop %0d %s address %0d came back as %012x", hop,
                     write ? "write" : "read", address, frame));
      return;
    end
    if ((write || done || hop >= RING_NODES) && value != data) begin
      fail($sformatf("ring frame for hop %0d address %0d changed its data %08x to %08x", hop, address,
                     data, value));
      return;
    end
    ok = 1'b1;
  endtask

  task automatic ring_read(int hop, int address, output logic [31:0] value);
    bit ok;
    ring_send(hop, 1'b0, address, 32'h0);
    ring_reply(hop, 1'b0, address, 32'h0, value, ok);
  endtask

  task automatic ring_write(int hop, int address, logic [31:0] data);
    logic [31:0] value;
    bit ok;
    ring_send(hop, 1'b1, address, data);
    ring_reply(hop, 1'b1, address, data, value, ok);
  endtask

  task automatic ring_expect(int hop, int address, logic [31:0] want, string what);
    logic [31:0] value;
    ring_read(hop, address, value);
    if (value !== want)
      fail($sformatf("%s: ring hop %0d register 0x%02x is %08x, expected %08x", what, hop, address, value, want));
  endtask

  // Wait until a node's command is no longer busy
  task automatic ring_wait_idle(int hop, int tries);
    logic [31:0] status;
    for (int k = 0; k < tries; k++) begin
      ring_read(hop, 1, status);
      if (!status[0])
        return;
    end
    fail($sformatf("ring hop %0d STATUS stayed busy", hop));
  endtask

  // Tile counters through the snapshot registers
  localparam int HOP_TOP = 0;
  localparam int HOP_TILE0 = 1;
  localparam int HOP_REDUCTION = 5;
  localparam int REG_ID = 0;
  localparam int REG_STATUS = 1;
  localparam int REG_COMMAND = 2;
  localparam int REG_CONTROL = 3;
  localparam int REG_SNAPSHOT0 = 4;
  localparam int REG_SNAPSHOT1 = 5;
  localparam int REG_SNAPSHOT2 = 6;
  localparam int REG_SNAPSHOT3 = 7;

  // Snapshots are refreshed about every ten ring cycles
  localparam int SNAPSHOT_WAIT = 24;

  // Edge link traffic from a case

  task automatic queue_edge_inputs();
    for (int link = 0; link < link_count; link++)
      for (int k = 0; k < edge_in_count[link]; k++)
        link_send(link, edge_in_words[link][k]);
  endtask

  task automatic check_edge_outputs(string what);
    for (int link = 0; link < link_count; link++) begin
      int mismatches;
      mismatches = 0;
      if (link_got_count[link] != edge_out_count[link])
        fail($sformatf("%s: link_%s sent %0d words, expected %0d", what, link_name[link],
                       link_got_count[link], edge_out_count[link]));
      for (int k = 0; k < link_got_count[link] && k < edge_out_count[link]; k++) begin
        if (link_got[link][k] !== edge_out_expect[link][k]) begin
          mismatches++;
          if (mismatches <= 4)
            fail($sformatf("%s: link_%s word %0d is %09x, expected %09x", what, link_name[link], k,
                           link_got[link][k], edge_out_expect[link][k]));
        end
      end
    end
  endtask

  // Wait until every edge link has sent its expected words
  task automatic wait_edge_outputs(int timeout);
    longint limit;
    bit done;
    limit = cycle + timeout;
    do begin
      @(posedge clk);
      done = 1'b1;
      for (int link = 0; link < link_count; link++)
        if (link_got_count[link] < edge_out_count[link])
          done = 1'b0;
    end while (!done && cycle < limit);
  endtask

  // Check every sum on red_out against the case
  task automatic check_net_sums(string what);
    if (net_sums.size() != net_expect.size())
      fail($sformatf("%s: %0d sums on red_out, expected %0d", what, net_sums.size(), net_expect.size()));
    for (int k = 0; k < net_sums.size() && k < net_expect.size(); k++)
      if (net_sums[k] !== net_expect[k])
        fail($sformatf("%s: sum %0d is %09x, expected %09x", what, k, net_sums[k], net_expect[k]));
  endtask
