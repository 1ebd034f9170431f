// Scan shift testbench
`timescale 1ns / 1ps

module scan_shift_tb;

  localparam int CHAINS = 9;
  localparam int RING = 8;
  localparam int COMPARED = 256;
  localparam int MAX_CYCLES = 20000;

  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  logic scan_en = 1'b1;
  logic rst_n = 1'b1;
  logic ring_rst_n = 1'b1;
  logic [7:0] scan_in = '0;
  logic [7:0] scan_out;
  logic scan_ring_in = 1'b0;
  logic scan_ring_out;

  // SCAN_TOP names the level. Every other port of the level is left open,
  // because with scan_en at 1 no flop takes its D input.
  /* verilator lint_off PINMISSING */
  `SCAN_TOP dut (
    .clk           (clk),
    .ring_clk      (ring_clk),
    .rst_n         (rst_n),
    .ring_rst_n    (ring_rst_n),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .scan_ring_in  (scan_ring_in),
    .scan_ring_out (scan_ring_out)
  );
  /* verilator lint_on PINMISSING */

  int length [CHAINS] = '{default: 0};
  bit sent [CHAINS][MAX_CYCLES];
  bit seen [CHAINS][MAX_CYCLES];
  int cycles;
  int shift_cycles = 0;
  int failures = 0;
  logic [31:0] lfsr = 32'hACE1_2468;

  // step the pattern source, one new bit for each chain a cycle
  function automatic bit next_bit();
    lfsr = {lfsr[30:0], lfsr[31] ^ lfsr[21] ^ lfsr[1] ^ lfsr[0]};
    return lfsr[0];
  endfunction

  function automatic string chain_name(int chain);
    return chain == RING ? "scan_ring_in -> scan_ring_out" : $sformatf("scan_in[%0d] -> scan_out[%0d]", chain, chain);
  endfunction

  function automatic string polarity_note(bit inverted);
    string note = inverted ? ", inverted" : "";
    return note;
  endfunction

  // Count the compared bits that match the input delayed by a given number
  // of cycles, with or without inversion.
  function automatic int agreeing_bits(int chain, int delay, bit inverted);
    int count = 0;
    int last = length[chain] + COMPARED;
    for (int cycle = last - COMPARED; cycle < last; cycle++) begin
      if (cycle >= delay && seen[chain][cycle] == (sent[chain][cycle - delay] ^ inverted)) begin
        count++;
      end
    end
    return count;
  endfunction

  initial begin
    int longest = 0;
    void'($value$plusargs("chain0=%d", length[0]));
    void'($value$plusargs("chain1=%d", length[1]));
    void'($value$plusargs("chain2=%d", length[2]));
    void'($value$plusargs("chain3=%d", length[3]));
    void'($value$plusargs("chain4=%d", length[4]));
    void'($value$plusargs("chain5=%d", length[5]));
    void'($value$plusargs("chain6=%d", length[6]));
    void'($value$plusargs("chain7=%d", length[7]));
    void'($value$plusargs("ring=%d", length[RING]));
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (length[chain] <= 0) begin
        $display("FAIL no length given for %s", chain_name(chain));
        $finish;
      end
      longest = length[chain] > longest ? length[chain] : longest;
    end
    cycles = longest + COMPARED;
    if (cycles > MAX_CYCLES) begin
      $display("FAIL chains of %0d flops are longer than this testbench takes", longest);
      $finish;
    end

    // settle the clock gates' latches with both clocks low
    #20;

    // Shift: sample every output and set every input between rising edges.
    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        seen[chain][cycle] = chain == RING ? scan_ring_out : scan_out[chain];
        sent[chain][cycle] = next_bit();
      end
      scan_in = {sent[7][cycle], sent[6][cycle], sent[5][cycle], sent[4][cycle],
                 sent[3][cycle], sent[2][cycle], sent[1][cycle], sent[0][cycle]};
      scan_ring_in = sent[RING][cycle];
      #5;
      clk = 1'b1;
      ring_clk = 1'b1;
      #5;
      clk = 1'b0;
      ring_clk = 1'b0;
      shift_cycles++;
      if (cycle % 500 == 0) begin
        $display("shifted %0d of %0d cycles", cycle, cycles);
      end
    end
    $display("SHIFT CYCLES %0d", shift_cycles);

    // Judge each chain: the pattern must leave after exactly its length,
    // inverted when the length is odd, because every scan flop gives QN.
    for (int chain = 0; chain < CHAINS; chain++) begin
      bit inverted;
      int best_delay;
      bit best_inverted;
      inverted = length[chain][0];
      best_delay = -1;
      best_inverted = 1'b0;
      if (agreeing_bits(chain, length[chain], inverted) == COMPARED) begin
        $display("PASS %s: %0d flops, the pattern leaves after %0d cycles%s", chain_name(chain),
                 length[chain], length[chain], polarity_note(inverted));
        continue;
      end
      failures++;
      for (int delay = 0; delay < cycles - COMPARED && best_delay < 0; delay++) begin
        for (int polarity = 0; polarity < 2; polarity++) begin
          if (best_delay < 0 && agreeing_bits(chain, delay, polarity[0]) == COMPARED) begin
            best_delay = delay;
            best_inverted = polarity[0];
          end
        end
      end
      if (best_delay < 0) begin
        $display("FAIL %s: %0d flops expected, the pattern does not leave (%0d of %0d bits right after %0d cycles)",
                 chain_name(chain), length[chain], agreeing_bits(chain, length[chain], inverted), COMPARED, length[chain]);
      end else begin
        $display("FAIL %s: %0d flops expected, the pattern leaves after %0d cycles%s",
                 chain_name(chain), length[chain], best_delay, polarity_note(best_inverted));
      end
    end
    if (failures == 0) begin
      $display("SCAN SHIFT PASS");
    end else begin
      $display("SCAN SHIFT FAIL: %0d of %0d chains", failures, CHAINS);
    end
    $finish;
  end

endmodule
