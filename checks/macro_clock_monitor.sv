// SRAM macro clock monitor
module macro_clock_monitor (
  input logic core_clk,
  input logic reset_n,
  input logic scan_enable,
  input logic macro_clk,
  input logic access
);

  // Figures from the end of the first reset
  longint cycles = 0;
  longint accesses = 0;
  longint pulses = 0;

  // Violations over the whole run
  longint pulses_without_access = 0;
  longint accesses_without_pulse = 0;
  longint stray_edges = 0;
  longint scan_cycles = 0;
  longint scan_misses = 0;

  bit counting = 1'b0;
  bit cycle_open = 1'b0;
  bit cycle_counted = 1'b0;
  bit cycle_access = 1'b0;
  bit cycle_scan = 1'b0;
  int cycle_pulses = 0;

  // Open a cycle at each core clock edge
  // Access, scan enable and reset are taken as sampled before the edge, so
  // the order of this process against the design's own is of no concern.
  always @(posedge core_clk) begin
    if ($sampled(reset_n))
      counting = 1'b1;
    cycle_counted = counting;
    cycle_access = $sampled(access);
    cycle_scan = $sampled(scan_enable);
    cycle_open = 1'b1;
  end

  // Sort each macro clock edge
  // An edge is in place only in the time step in which the core clock makes
  // the same transition. The macro's rise may come before or after the
  // process above in that time step, so the pulses are tallied half a cycle
  // later.
  always @(posedge macro_clk) begin
    if (core_clk && !$sampled(core_clk))
      cycle_pulses++;
    else
      stray_edges++;
  end

  always @(negedge macro_clk) begin
    if (core_clk || !$sampled(core_clk))
      stray_edges++;
  end

  // Close the cycle at the falling core clock edge
  always @(negedge core_clk) begin
    if (cycle_open) begin
      if (cycle_counted) begin
        cycles++;
        if (cycle_access)
          accesses++;
        pulses += cycle_pulses;
      end
      if (cycle_scan) begin
        scan_cycles++;
        if (cycle_pulses == 0)
          scan_misses++;
      end else begin
        if (cycle_pulses > 0 && !cycle_access)
          pulses_without_access++;
        if (cycle_pulses == 0 && cycle_access)
          accesses_without_pulse++;
      end
      if (cycle_pulses > 1)
        stray_edges += cycle_pulses - 1;
    end
    cycle_open = 1'b0;
    cycle_pulses = 0;
  end

  // Report the macro's figures once the run ends
  final begin
    $display("MACRO_CLOCK %m cycles=%0d accesses=%0d pulses=%0d pulses_without_access=%0d accesses_without_pulse=%0d stray_edges=%0d scan_cycles=%0d scan_misses=%0d",
             cycles, accesses, pulses, pulses_without_access, accesses_without_pulse, stray_edges,
             scan_cycles, scan_misses);
  end

endmodule
