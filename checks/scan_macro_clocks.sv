// Macro clock edges in scan shift
module scan_macro_clock_count (
  input logic clk
);

  longint edges = 0;

  always @(posedge clk) begin
    edges++;
  end

  // report at the end of the run
  final begin
    $display("MACRO CLOCK %m %0d", edges);
  end

endmodule

// count at every SRAM model
bind fakeram_256x64 scan_macro_clock_count u_scan_clock_count (.clk(clk));
bind fakeram7_256x32 scan_macro_clock_count u_scan_clock_count (.clk(clk));
