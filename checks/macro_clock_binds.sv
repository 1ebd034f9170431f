// SRAM macro clock monitor binds
// Reset and scan enable are the tile's own pins, reached upward by module
// name because the wrappers have no reset and B0's have no test enable.
bind sram_256x64 macro_clock_monitor u_clock_monitor (
  .core_clk   (clk),
  .reset_n    (pe_tile.rst_n),
  .scan_enable(pe_tile.scan_en),
  .macro_clk  (u_macro.clk),
  .access     (u_macro.ce_in)
);

bind sram_256x32 macro_clock_monitor u_clock_monitor (
  .core_clk   (clk),
  .reset_n    (pe_tile.rst_n),
  .scan_enable(pe_tile.scan_en),
  .macro_clk  (u_macro.clk),
  .access     (u_macro.ce_in)
);
