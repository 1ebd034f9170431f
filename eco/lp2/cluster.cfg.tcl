
# Release 1.4 top settings

# Clock tree in LVT, which brings the top's registers about 170 ps earlier
# at SS than RVT cells in the same tree, and with it the derate that every
# port path carries on its clock paths.
set clock_root_buffer BUFx12_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}

# Restitch the top's chains by clock leaf once the tree stands.
set clock_tree_script $flow_dir/scan_order.tcl

# Hold is repaired only on the routed top, after the clock balance and
# extraction, where the arrivals are final. The tree stage's placement
# estimates asked for 4,111 buffers, which routing showed to be 35 to 76 ps
# too many (R18). The release's aim is +10 ps of hold at FF by sign-off,
# which read 0.1 ps under the flow's timer on this top (R25), so the repair
# keeps 1 ps more than the aim.
set cts_hold_repair 0
set grt_hold_repair 0
set eco_hold_margin 11
set eco_hold_repair_below 11

# Hold repair keeps 40 ps of setup in hand. The top's latest setup paths run
# from the DMA input port's valid signal through its fanout to the input
# slice's registers, and hold repair otherwise pads nets on them that the
# ports' hold paths share, down to 0 ps of setup (R24).
set hold_setup_margin 40

# The library's delay cells serve as hold buffers, each worth up to four BUFx2.
set dont_use_exceptions {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
