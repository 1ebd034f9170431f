// Link and reduction runs

  // Hold a link's pops until the cluster has used every credit, then let go
  task automatic exhaust_link(int link, int timeout);
    longint limit;
    limit = cycle + timeout;
    link_pop_hold[link] = 1'b1;
    while (link_outstanding[link] < DEPTH && cycle < limit)
      @(posedge clk);
    wait_cycles(random_range(10, 60));
    link_pop_hold[link] = 1'b0;
  endtask

  // Links

  task automatic run_links();
    int first;
    int span;
    int loop_longest;

    bench_begin(20000);
    load_case("tests/cases/links");

    // neighbors: prompt on n0 for the burst measurement, slow on the south edge
    for (int link = 0; link < link_count; link++) begin
      link_pop_delay_min[link] = 1;
      link_pop_delay_max[link] = 20;
      link_send_gap_percent[link] = 50;
    end
    link_pop_delay_max[LINK_N0] = 1;
    for (int tile = 0; tile < tile_count; tile++) begin
      link_pop_delay_min[LINK_S0 + tile] = 10;
      link_pop_delay_max[LINK_S0 + tile] = 40;
    end
    queue_edge_inputs();
    load_and_start(4'hF);

    // run every edge link out of credit once
    set_stage("running the link programs");
    fork
      exhaust_link(LINK_E, 20000);
      exhaust_link(LINK_W, 20000);
      exhaust_link(LINK_S0, 20000);
      exhaust_link(LINK_S0 + 1, 20000);
      exhaust_link(LINK_S0 + 2, 20000);
      exhaust_link(LINK_S0 + 3, 20000);
      exhaust_link(LINK_N0 + 1, 20000);
      exhaust_link(LINK_N0 + 2, 20000);
      exhaust_link(LINK_N0 + 3, 20000);
    join_none
    dma_wait(4'hF, 30000);
    wait_edge_outputs(4000);
    check_edge_outputs("links");
    for (int link = 0; link < link_count; link++)
      if (link != LINK_N0 && link_peak_outstanding[link] != DEPTH)
        fail($sformatf("link_%s never ran out of credit (peak %0d words outstanding)", link_name[link],
                       link_peak_outstanding[link]));

    // the last eight words on n0 are a back-to-back burst with prompt credits
    if (link_got_count[LINK_N0] >= 8) begin
      first = link_got_count[LINK_N0] - 8;
      span = int'(link_got_edge[LINK_N0][first + 7] - link_got_edge[LINK_N0][first]);
      loop_longest = 0;
      for (int k = first; k + DEPTH < first + 8; k++)
        if (int'(link_got_edge[LINK_N0][k + DEPTH] - link_got_edge[LINK_N0][k]) > loop_longest)
          loop_longest = int'(link_got_edge[LINK_N0][k + DEPTH] - link_got_edge[LINK_N0][k]);
      note($sformatf("8 back-to-back words on n0 took %0d cycles, credit loop %0d cycles with a prompt neighbor",
                     span + 1, loop_longest));
      if (loop_longest > 14)
        fail($sformatf("credit loop of %0d cycles on n0 is longer than the 14 cycles across clusters",
                       loop_longest));
    end else begin
      fail("link_n0 sent fewer than 8 words");
    end

    dma_unload_check(4'hF, 0, OMEM_WORDS, "link results");
    check_counters("links");
  endtask

  // Reduction
  //
  // Every tile turns a word from its n link into a partial sum and sends each
  // broadcast word it receives back out on n. The bench sends the last tile's
  // word of a round late, so that the round's sum and broadcasts can be timed
  // from it with the tile latencies of the specification.
  longint red_in_ready_edges [$];
  bit record_red_in_ready = 1'b0;

  always @(posedge clk)
    if (record_red_in_ready && red_in_ready)
      red_in_ready_edges.push_back(cycle);

  task automatic run_reduction();
    int count;
    int rounds;
    int tags [$];
    int forwards [$];
    int timed [$];
    int reduce_most;
    int step_most;
    longint burst_limit;
    logic [31:0] numerator;

    bench_begin(20000);
    load_case("tests/cases/reduction", rule_results("tests/cases/reduction"));
    read_words("tests/cases/reduction/rounds.hex", -1, count);
    for (int k = 0; k < count; k++) begin
      tags.push_back(int'(file_words[k][3:0]));
      forwards.push_back(int'(file_words[k][7:4]));
      timed.push_back(int'(file_words[k][11:8]));
    end
    rounds = count;
    if (rounds == 0)
      fail("tests/cases/reduction/rounds.hex is empty");
    for (int tile = 0; tile < tile_count; tile++) begin
      link_pop_delay_min[LINK_N0 + tile] = 1;
      link_pop_delay_max[LINK_N0 + tile] = 2;
    end
    net_auto_return = 1'b1;
    net_return_delay_min = 2;
    net_return_delay_max = 9;
    record_red_in_ready = 1'b1;
    load_and_start(4'hF);

    reduce_most = 0;
    step_most = 0;
    numerator = 32'h0;
    for (int round = 0; round < rounds; round++) begin
      int late;
      longint sent_edge;
      longint valid_edge;
      longint accept_edge;
      longint last_write;
      int base [TILES];
      int reduce;

      set_stage($sformatf("round %0d, tag %0d", round, tags[round]));
      net_ready_percent = round >= 6 ? 40 : 100;
      late = round % TILES;
      for (int tile = 0; tile < tile_count; tile++)
        base[tile] = link_got_count[LINK_N0 + tile];
      for (int tile = 0; tile < tile_count; tile++)
        if (tile != late)
          link_send(LINK_N0 + tile, edge_in_words[LINK_N0 + tile][round]);
      wait_cycles(40);
      link_send(LINK_N0 + late, edge_in_words[LINK_N0 + late][round]);
      while (link_sent(LINK_N0 + late) <= round)
        @(posedge clk);
      sent_edge = link_send_edge[LINK_N0 + late][round];

      // sum out: the last partial is in its tile's register at edge E+8
      while (net_sums.size() <= round && cycle < sent_edge + 2000)
        @(posedge clk);
      if (net_sums.size() <= round) begin
        fail($sformatf("round %0d gave no sum on red_out", round));
        return;
      end
      valid_edge = net_sum_valid_edge[round];
      reduce = int'(valid_edge - 1 - (sent_edge + 8));
      if (reduce > reduce_most)
        reduce_most = reduce;

      // broadcasts: a word written into the FIFO by edge B leaves link n after edge B+8
      while (net_return_accept_edge.size() <= round && cycle < sent_edge + 4000)
        @(posedge clk);
      if (net_return_accept_edge.size() <= round) begin
        fail($sformatf("round %0d: the returned sum was not taken", round));
        return;
      end
      accept_edge = net_return_accept_edge[round];
      for (int tile = 0; tile < tile_count; tile++)
        while (link_got_count[LINK_N0 + tile] < base[tile] + forwards[round] && cycle < accept_edge + 2000)
          @(posedge clk);
      last_write = accept_edge;
      for (int word = 0; word < timed[round]; word++) begin
        longint arrival;
        int step;
        if (link_got_count[LINK_N0] < base[0] + forwards[round]) begin
          fail($sformatf("round %0d: broadcast word %0d did not reach tile 0", round, word));
          break;
        end
        arrival = link_got_edge[LINK_N0][base[0] + word];
        for (int tile = 1; tile < tile_count; tile++)
          if (link_got_count[LINK_N0 + tile] < base[tile] + forwards[round]
              || link_got_edge[LINK_N0 + tile][base[tile] + word] != arrival)
            fail($sformatf("round %0d: broadcast word %0d did not reach the four tiles in one cycle",
                           round, word));
        step = int'(arrival - 9 - accept_edge);
        if (arrival - 9 > last_write)
          last_write = arrival - 9;
        note($sformatf("tag %0d: sum %0d cycles after the last partial, broadcast word %0d at %0d cycles",
                       tags[round], reduce, word, step));
        if (step > step_most)
          step_most = step;
      end

      // no second returned sum is taken while the action runs
      foreach (red_in_ready_edges[k])
        if (red_in_ready_edges[k] > accept_edge + 2 && red_in_ready_edges[k] < last_write - 2) begin
          fail($sformatf("round %0d: red_in_ready is 1 at cycle %0d while the tag %0d action runs %s",
                         round, red_in_ready_edges[k], tags[round],
                         $sformatf("(sum taken at %0d, last broadcast written at %0d)", accept_edge, last_write)));
          break;
        end
      red_in_ready_edges.delete();

      // the kept numerator
      if (tags[round] == 1 || tags[round] == 3)
        numerator = net_expect[round][31:0];
      if (round == 1 || round == 4) begin
        wait_ring_cycles(SNAPSHOT_WAIT);
        ring_expect(HOP_REDUCTION, REG_SNAPSHOT1, numerator, $sformatf("numerator after round %0d", round));
      end
    end
    record_red_in_ready = 1'b0;

    // burst against full partial-sum and broadcast FIFOs
    //
    // red_out_ready stays low until the output queue and the partial-sum
    // FIFOs are full. The n links are held until a step size has waited
    // for room in the full broadcast FIFOs after its divide, which takes
    // six words on each n link and four in each broadcast FIFO.
    set_stage("burst of partial sums");
    burst_limit = cycle + 200;
    for (int tile = 0; tile < tile_count; tile++)
      while (link_outstanding[LINK_N0 + tile] > 0 && cycle < burst_limit)
        @(posedge clk);
    net_ready_percent = 0;
    for (int tile = 0; tile < tile_count; tile++)
      link_pop_hold[LINK_N0 + tile] = 1'b1;
    for (int tile = 0; tile < tile_count; tile++)
      for (int k = rounds; k < edge_in_count[LINK_N0 + tile]; k++)
        link_send(LINK_N0 + tile, edge_in_words[LINK_N0 + tile][k]);
    wait_cycles(150);
    if (net_sums.size() != rounds)
      fail($sformatf("%0d sums left with red_out_ready low", net_sums.size() - rounds));
    net_ready_percent = 30;
    burst_limit = cycle + 4000;
    while (net_returned_count < rounds + DEPTH + BCAST_FIFO_DEPTH + 1 && cycle < burst_limit)
      @(posedge clk);
    wait_cycles(40);
    for (int tile = 0; tile < tile_count; tile++)
      if (link_outstanding[LINK_N0 + tile] != DEPTH)
        fail($sformatf("burst: link_n%0d holds %0d words, expected %0d", tile,
                       link_outstanding[LINK_N0 + tile], DEPTH));
    if (net_returned_count != rounds + DEPTH + BCAST_FIFO_DEPTH + 1)
      fail($sformatf("burst: %0d returned sums taken against full broadcast FIFOs, expected %0d",
                     net_returned_count - rounds, DEPTH + BCAST_FIFO_DEPTH + 1));
    for (int tile = 0; tile < tile_count; tile++)
      link_pop_hold[LINK_N0 + tile] = 1'b0;
    dma_wait(4'hF, 20000);
    wait_edge_outputs(2000);
    check_net_sums("reduction");
    check_edge_outputs("reduction");
    wait_ring_cycles(SNAPSHOT_WAIT);
    ring_expect(HOP_REDUCTION, REG_SNAPSHOT1, 32'(case_info[INFO_NUMERATOR]), "final numerator");
    ring_expect(HOP_REDUCTION, REG_SNAPSHOT0, 32'h0, "reduction status when idle");

    $display("FIGURE reduce_cycles %0d", reduce_most);
    $display("FIGURE step_cycles %0d", step_most);
    if (reduce_most > 10)
      fail($sformatf("reduction latency %0d cycles exceeds 10", reduce_most));
    if (step_most > 20)
      fail($sformatf("step size latency %0d cycles exceeds 20", step_most));
  endtask

  // Step-size divides by returned sums that read as zero
  //
  // The network returns the case's words in place of the cluster's sums,
  // each tag 1 word setting N for the tag 2 and tag 3 divides behind it.
  // Every tile stores each broadcast word through a multiply-add with a
  // negated zero addend, which keeps the sign of a zero but reads a
  // subnormal as a zero and any NaN as 0x7FC00000.
  task automatic run_step_divide();
    int count;
    longint taken;
    logic [33:0] returns [$];

    bench_begin(30000);
    load_case("tests/cases/step_divide", rule_results("tests/cases/step_divide"));
    read_words("tests/cases/step_divide/returns.hex", int'(case_info[INFO_EXTRA]), count);
    for (int k = 0; k < count; k++)
      returns.push_back(file_words[k][33:0]);
    if (count == 0)
      fail("tests/cases/step_divide/returns.hex is empty");

    // the reduction node's ID, which revision B1 changes
    set_stage("ID of the reduction node");
    ring_expect(HOP_REDUCTION, REG_ID, 32'(case_info[INFO_EXTRA + 1]), "reduction ID");

    // return the words at random gaps while the tiles store the broadcasts
    load_and_start(4'hF);
    set_stage($sformatf("%0d returned sums", count));
    taken = net_returned_count;
    foreach (returns[k]) begin
      net_return(returns[k][33:32], returns[k][31:0], 1);
      while (net_returned_count <= taken + k)
        @(posedge clk);
      wait_cycles(random_range(0, 3));
    end
    dma_wait(4'hF, 20000);
    if (net_returned_count != taken + count)
      fail($sformatf("%0d of %0d returned sums were taken", net_returned_count - taken, count));
    check_net_sums("step_divide");

    set_stage("unloading the stored step sizes");
    dma_unload_check(4'hF, 0, OMEM_WORDS, "step_divide omem");
    wait_ring_cycles(SNAPSHOT_WAIT);
    ring_expect(HOP_REDUCTION, REG_SNAPSHOT1, 32'(case_info[INFO_NUMERATOR]), "final numerator");
    check_counters("step_divide");
  endtask

  // CG past an exact convergence
  //
  // Both step sizes are 0/0 once r and p are zero. Under the B1 rule they
  // are +0, so x keeps the solution and no NaN may show anywhere.
  function automatic bit is_nan(logic [31:0] word);
    return word[30:23] == 8'hFF && word[22:0] != 23'h0;
  endfunction

  task automatic run_cg_converged();
    int nans;

    bench_begin(30000);
    load_case("tests/cases/cg_converged", rule_results("tests/cases/cg_converged"));
    net_auto_return = 1'b1;
    load_and_start(4'hF);

    set_stage("running CG past its convergence");
    dma_wait(4'hF, 20000);
    check_net_sums("cg_converged");
    dma_unload_check(4'hF, 0, OMEM_WORDS, "cg_converged omem");
    wait_ring_cycles(SNAPSHOT_WAIT);
    ring_expect(HOP_REDUCTION, REG_SNAPSHOT1, 32'(case_info[INFO_NUMERATOR]), "final numerator");
    check_counters("cg_converged");

    // count NaN words in the sums and the unloaded omem
    nans = 0;
    foreach (net_sums[k])
      nans += is_nan(net_sums[k][31:0]);
    foreach (collected[k])
      for (int tile = 0; tile < tile_count; tile++)
        nans += is_nan(collected[k][32 * tile +: 32]);
    note($sformatf("%0d NaN words in the sums and omem", nans));
    if (B1_DIVIDE_RULE && nans != 0)
      fail($sformatf("%0d NaN words in the sums and omem under the B1 divide rule", nans));
  endtask
