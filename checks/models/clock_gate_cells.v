// Clock gate cells

// Liberty gives the kit's clock gates no function, so each size and Vt gets
// this latch-based model, which takes ENA or SE while CLK is low.
`define CLOCK_GATE_CELL(name) \
module name (input ENA, input SE, input CLK, output GCLK); \
  reg enable_latch; \
  always @(CLK or ENA or SE) \
    if (!CLK) \
      enable_latch = ENA | SE; \
  assign GCLK = CLK & enable_latch; \
endmodule

`define CLOCK_GATE_SIZES(vt) \
`CLOCK_GATE_CELL(ICGx1_ASAP7_75t_``vt) \
`CLOCK_GATE_CELL(ICGx2_ASAP7_75t_``vt) \
`CLOCK_GATE_CELL(ICGx2p67DC_ASAP7_75t_``vt) \
`CLOCK_GATE_CELL(ICGx3_ASAP7_75t_``vt) \
`CLOCK_GATE_CELL(ICGx4DC_ASAP7_75t_``vt) \
`CLOCK_GATE_CELL(ICGx4_ASAP7_75t_``vt) \
`CLOCK_GATE_CELL(ICGx5_ASAP7_75t_``vt) \
`CLOCK_GATE_CELL(ICGx5p33DC_ASAP7_75t_``vt) \
`CLOCK_GATE_CELL(ICGx6p67DC_ASAP7_75t_``vt) \
`CLOCK_GATE_CELL(ICGx8DC_ASAP7_75t_``vt)

`CLOCK_GATE_SIZES(R)
`CLOCK_GATE_SIZES(L)
`CLOCK_GATE_SIZES(SL)

`undef CLOCK_GATE_SIZES
`undef CLOCK_GATE_CELL
