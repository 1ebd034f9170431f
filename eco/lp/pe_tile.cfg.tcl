
# Release 1.3 tile settings

# SRAM clock gates (tile_gates.tcl): sizes tried for each gate, smallest
# first, in the Vt of the leaf buffers that they replace and the next one.
set gate_sizes {}
foreach vt {R L} {
  foreach size {ICGx2 ICGx3 ICGx4 ICGx5 ICGx6p67DC ICGx8DC} {
    lappend gate_sizes ${size}_ASAP7_75t_$vt
  }
}

# Hold repair after the gates, with room for the +10 ps that the tile keeps
# at FF by sign-off
set gate_hold_rounds 2
set gate_hold_margin 12
