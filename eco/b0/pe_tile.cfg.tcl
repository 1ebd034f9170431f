# B0 tile settings

# The index adders stand in the B0 netlist, so the SRAM address paths keep
# no reserve and no repair margin. The bound that the flow sets on them is
# then the clock period, which gives the same slack as the clock itself.
set sram_path_reserve 0
set sram_path_repair_margin 0
