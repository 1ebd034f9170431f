# Written by eco/sp/configs.py from signoff/pe_tile_lp.toml: edit that file and run make sp-configs
include = "signoff/pe_tile_lp.limits.toml"
design = "designs/pe_tile_lp.json"

[files]
synth = "build/lp/pe_tile/synth.v"
def = "build/sp/pe_tile/final.def"
gds = "build/sp/pe_tile/final.gds"

# Release 1.5 keeps every cell of release 1.3's tile in its place
[frozen]
start = "build/lp/pe_tile/final.def"
keep = ["ports", "pins", "pin_order", "outline", "placement"]
reason = "release 1.5 places clusters of spare cells into the free sites of the released routed level and routes their tie nets, and fill is placed again around them; every other cell keeps its place, so placement, ports, pins, pin order and outline stay those of the released level"

# Targets of revision B0, which the release keeps
[[goal]]
figure = "die_area_um2"
max = 7176

[[goal]]
figure = "bench_tile_issue_pct"
min = 85.0

[[goal]]
figure = "bench_max_reduce_cycles"
max = 10

[[goal]]
figure = "bench_max_step_cycles"
max = 20

# Modes
[[mode]]
name = "func"
sdc = ["constraints/pe_tile.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pe_tile.shift.sdc"]

# SRAMs
[[macro]]
name = "fakeram_256x64"
model = ["build/lp/src/tb/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["build/lp/src/tb/models/fakeram7_256x32.sv"]

# Scan
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*", "scan_ring_in", "scan_ring_out"]
stage = "layout"
reason = "the layout flow swaps the flops for scan flops and stitches the chains, whose RTL outputs are tied low"

# Port budgets, derived in the budgets section of the specification
[[timing.port]]
name = ["link_*", "load_*", "unload_*"]
modes = ["func"]
input_ns = [0.0, 0.600]
output_ns = [0.0, 0.600]

[[timing.port]]
name = ["psum_*", "bcast_*", "scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.700]
output_ns = [0.0, 0.800]

[[timing.port]]
name = ["rst_n"]
modes = ["func"]
input_ns = [0.0, 0.300]

[[timing.port]]
name = ["ring_in_*", "ring_out_*", "ring_rst_n", "scan_ring_*"]
modes = ["func"]
input_ns = [0.0, 12.0]
output_ns = [0.0, 12.0]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 6.0]
output_ns = [0.0, 6.0]

[[timing.port]]
name = ["*"]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 4.0

# Ring and core crossings
[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.ring_resetting_q*", "u_ring_node.g_command.command_seen_q*", "u_ring_node.snapshot_ack_q*", "u_ring_node.g_control.control_q*"]
reason = "ring reset flag, command acknowledge, snapshot acknowledge and counter enable, each through a two-stage synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.g_command.command_toggle_q*", "u_ring_node.snapshot_request_q*"]
gated_by = ["u_ring_node.u_ring_reset_sync.stage2_q*"]
reason = "command toggle and snapshot request, whose synchronizers the synchronized ring reset flag clears"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.g_command.command_q*", "u_ring_node.snapshot_hold_q*"]
reason = "command code held while the toggle crosses, and snapshot words held while the acknowledge crosses"

# Inputs that the function leaves unread
[[allow]]
what = "unread_input"
names = ["link_w_rx_data[32]", "link_w_rx_data[33]", "link_e_rx_data[32]", "link_e_rx_data[33]", "link_n_rx_data[32]", "link_n_rx_data[33]", "link_s_rx_data[32]", "link_s_rx_data[33]", "unload_in_data[96]", "unload_in_data[97]", "unload_in_data[98]", "unload_in_data[99]", "unload_in_data[100]", "unload_in_data[101]", "unload_in_data[102]", "unload_in_data[103]", "unload_in_data[104]", "unload_in_data[105]", "unload_in_data[106]", "unload_in_data[107]", "unload_in_data[108]", "unload_in_data[109]", "unload_in_data[110]", "unload_in_data[111]", "unload_in_data[112]", "unload_in_data[113]", "unload_in_data[114]", "unload_in_data[115]", "unload_in_data[116]", "unload_in_data[117]", "unload_in_data[118]", "unload_in_data[119]", "unload_in_data[120]", "unload_in_data[121]", "unload_in_data[122]", "unload_in_data[123]", "unload_in_data[124]", "unload_in_data[125]", "unload_in_data[126]", "unload_in_data[127]", "unload_in_valid[3]", "unload_in_halted[3]"]
reason = "A link source takes only the 32-bit value, and the receive FIFOs drop the tag. The unload chain shifts its lanes up by one, and the top lane from the east leaves the tile unread."

# Coverage
[[coverage.exclude]]
module = "load_node"
text = ["(command_q == CMD_LOAD_OMEM) || (command_q == CMD_UNLOAD_OMEM)"]
reason = "The engine sends data beats into the load wave only behind a LOAD_CMEM, LOAD_OMEM or UNLOAD_OMEM header, so a named data beat never meets another command."

# IR drop fed only where the top's M7 straps cross the M6 straps, so that
# the drop along the partition's own straps is counted. The sources are
# written by: python3 flow/feed_points.py --top-straps 0.576 0.384 8.16 4.08
#   --partition-straps 0.288 0.096 5.4 2.7 --origin 44.976 --size 105.462 68.04
[power]
sources.VSS = [["M6", 8.064, 2.700], ["M6", 8.064, 8.100], ["M6", 8.064, 13.500], ["M6", 8.064, 18.900], ["M6", 8.064, 24.300], ["M6", 8.064, 29.700], ["M6", 8.064, 35.100], ["M6", 8.064, 40.500], ["M6", 8.064, 45.900], ["M6", 8.064, 51.300], ["M6", 8.064, 56.700], ["M6", 8.064, 62.100], ["M6", 8.064, 67.500], ["M6", 16.224, 2.700], ["M6", 16.224, 8.100], ["M6", 16.224, 13.500], ["M6", 16.224, 18.900], ["M6", 16.224, 24.300], ["M6", 16.224, 29.700], ["M6", 16.224, 35.100], ["M6", 16.224, 40.500], ["M6", 16.224, 45.900], ["M6", 16.224, 51.300], ["M6", 16.224, 56.700], ["M6", 16.224, 62.100], ["M6", 16.224, 67.500], ["M6", 24.384, 2.700], ["M6", 24.384, 8.100], ["M6", 24.384, 13.500], ["M6", 24.384, 18.900], ["M6", 24.384, 24.300], ["M6", 24.384, 29.700], ["M6", 24.384, 35.100], ["M6", 24.384, 40.500], ["M6", 24.384, 45.900], ["M6", 24.384, 51.300], ["M6", 24.384, 56.700], ["M6", 24.384, 62.100], ["M6", 24.384, 67.500], ["M6", 32.544, 2.700], ["M6", 32.544, 8.100], ["M6", 32.544, 13.500], ["M6", 32.544, 18.900], ["M6", 32.544, 24.300], ["M6", 32.544, 29.700], ["M6", 32.544, 35.100], ["M6", 32.544, 40.500], ["M6", 32.544, 45.900], ["M6", 32.544, 51.300], ["M6", 32.544, 56.700], ["M6", 32.544, 62.100], ["M6", 32.544, 67.500], ["M6", 40.704, 2.700], ["M6", 40.704, 8.100], ["M6", 40.704, 13.500], ["M6", 40.704, 18.900], ["M6", 40.704, 24.300], ["M6", 40.704, 29.700], ["M6", 40.704, 35.100], ["M6", 40.704, 40.500], ["M6", 40.704, 45.900], ["M6", 40.704, 51.300], ["M6", 40.704, 56.700], ["M6", 40.704, 62.100], ["M6", 40.704, 67.500], ["M6", 48.864, 2.700], ["M6", 48.864, 8.100], ["M6", 48.864, 13.500], ["M6", 48.864, 18.900], ["M6", 48.864, 24.300], ["M6", 48.864, 29.700], ["M6", 48.864, 35.100], ["M6", 48.864, 40.500], ["M6", 48.864, 45.900], ["M6", 48.864, 51.300], ["M6", 48.864, 56.700], ["M6", 48.864, 62.100], ["M6", 48.864, 67.500], ["M6", 57.024, 2.700], ["M6", 57.024, 8.100], ["M6", 57.024, 13.500], ["M6", 57.024, 18.900], ["M6", 57.024, 24.300], ["M6", 57.024, 29.700], ["M6", 57.024, 35.100], ["M6", 57.024, 40.500], ["M6", 57.024, 45.900], ["M6", 57.024, 51.300], ["M6", 57.024, 56.700], ["M6", 57.024, 62.100], ["M6", 57.024, 67.500], ["M6", 65.184, 2.700], ["M6", 65.184, 8.100], ["M6", 65.184, 13.500], ["M6", 65.184, 18.900], ["M6", 65.184, 24.300], ["M6", 65.184, 29.700], ["M6", 65.184, 35.100], ["M6", 65.184, 40.500], ["M6", 65.184, 45.900], ["M6", 65.184, 51.300], ["M6", 65.184, 56.700], ["M6", 65.184, 62.100], ["M6", 65.184, 67.500], ["M6", 73.344, 2.700], ["M6", 73.344, 8.100], ["M6", 73.344, 13.500], ["M6", 73.344, 18.900], ["M6", 73.344, 24.300], ["M6", 73.344, 29.700], ["M6", 73.344, 35.100], ["M6", 73.344, 40.500], ["M6", 73.344, 45.900], ["M6", 73.344, 51.300], ["M6", 73.344, 56.700], ["M6", 73.344, 62.100], ["M6", 73.344, 67.500], ["M6", 81.504, 2.700], ["M6", 81.504, 8.100], ["M6", 81.504, 13.500], ["M6", 81.504, 18.900], ["M6", 81.504, 24.300], ["M6", 81.504, 29.700], ["M6", 81.504, 35.100], ["M6", 81.504, 40.500], ["M6", 81.504, 45.900], ["M6", 81.504, 51.300], ["M6", 81.504, 56.700], ["M6", 81.504, 62.100], ["M6", 81.504, 67.500], ["M6", 89.664, 2.700], ["M6", 89.664, 8.100], ["M6", 89.664, 13.500], ["M6", 89.664, 18.900], ["M6", 89.664, 24.300], ["M6", 89.664, 29.700], ["M6", 89.664, 35.100], ["M6", 89.664, 40.500], ["M6", 89.664, 45.900], ["M6", 89.664, 51.300], ["M6", 89.664, 56.700], ["M6", 89.664, 62.100], ["M6", 89.664, 67.500], ["M6", 97.824, 2.700], ["M6", 97.824, 8.100], ["M6", 97.824, 13.500], ["M6", 97.824, 18.900], ["M6", 97.824, 24.300], ["M6", 97.824, 29.700], ["M6", 97.824, 35.100], ["M6", 97.824, 40.500], ["M6", 97.824, 45.900], ["M6", 97.824, 51.300], ["M6", 97.824, 56.700], ["M6", 97.824, 62.100], ["M6", 97.824, 67.500]]
sources.VDD = [["M6", 0.864, 3.084], ["M6", 0.864, 8.484], ["M6", 0.864, 13.884], ["M6", 0.864, 19.284], ["M6", 0.864, 24.684], ["M6", 0.864, 30.084], ["M6", 0.864, 35.484], ["M6", 0.864, 40.884], ["M6", 0.864, 46.284], ["M6", 0.864, 51.684], ["M6", 0.864, 57.084], ["M6", 0.864, 62.484], ["M6", 0.864, 67.884], ["M6", 9.024, 3.084], ["M6", 9.024, 8.484], ["M6", 9.024, 13.884], ["M6", 9.024, 19.284], ["M6", 9.024, 24.684], ["M6", 9.024, 30.084], ["M6", 9.024, 35.484], ["M6", 9.024, 40.884], ["M6", 9.024, 46.284], ["M6", 9.024, 51.684], ["M6", 9.024, 57.084], ["M6", 9.024, 62.484], ["M6", 9.024, 67.884], ["M6", 17.184, 3.084], ["M6", 17.184, 8.484], ["M6", 17.184, 13.884], ["M6", 17.184, 19.284], ["M6", 17.184, 24.684], ["M6", 17.184, 30.084], ["M6", 17.184, 35.484], ["M6", 17.184, 40.884], ["M6", 17.184, 46.284], ["M6", 17.184, 51.684], ["M6", 17.184, 57.084], ["M6", 17.184, 62.484], ["M6", 17.184, 67.884], ["M6", 25.344, 3.084], ["M6", 25.344, 8.484], ["M6", 25.344, 13.884], ["M6", 25.344, 19.284], ["M6", 25.344, 24.684], ["M6", 25.344, 30.084], ["M6", 25.344, 35.484], ["M6", 25.344, 40.884], ["M6", 25.344, 46.284], ["M6", 25.344, 51.684], ["M6", 25.344, 57.084], ["M6", 25.344, 62.484], ["M6", 25.344, 67.884], ["M6", 33.504, 3.084], ["M6", 33.504, 8.484], ["M6", 33.504, 13.884], ["M6", 33.504, 19.284], ["M6", 33.504, 24.684], ["M6", 33.504, 30.084], ["M6", 33.504, 35.484], ["M6", 33.504, 40.884], ["M6", 33.504, 46.284], ["M6", 33.504, 51.684], ["M6", 33.504, 57.084], ["M6", 33.504, 62.484], ["M6", 33.504, 67.884], ["M6", 41.664, 3.084], ["M6", 41.664, 8.484], ["M6", 41.664, 13.884], ["M6", 41.664, 19.284], ["M6", 41.664, 24.684], ["M6", 41.664, 30.084], ["M6", 41.664, 35.484], ["M6", 41.664, 40.884], ["M6", 41.664, 46.284], ["M6", 41.664, 51.684], ["M6", 41.664, 57.084], ["M6", 41.664, 62.484], ["M6", 41.664, 67.884], ["M6", 49.824, 3.084], ["M6", 49.824, 8.484], ["M6", 49.824, 13.884], ["M6", 49.824, 19.284], ["M6", 49.824, 24.684], ["M6", 49.824, 30.084], ["M6", 49.824, 35.484], ["M6", 49.824, 40.884], ["M6", 49.824, 46.284], ["M6", 49.824, 51.684], ["M6", 49.824, 57.084], ["M6", 49.824, 62.484], ["M6", 49.824, 67.884], ["M6", 57.984, 3.084], ["M6", 57.984, 8.484], ["M6", 57.984, 13.884], ["M6", 57.984, 19.284], ["M6", 57.984, 24.684], ["M6", 57.984, 30.084], ["M6", 57.984, 35.484], ["M6", 57.984, 40.884], ["M6", 57.984, 46.284], ["M6", 57.984, 51.684], ["M6", 57.984, 57.084], ["M6", 57.984, 62.484], ["M6", 57.984, 67.884], ["M6", 66.144, 3.084], ["M6", 66.144, 8.484], ["M6", 66.144, 13.884], ["M6", 66.144, 19.284], ["M6", 66.144, 24.684], ["M6", 66.144, 30.084], ["M6", 66.144, 35.484], ["M6", 66.144, 40.884], ["M6", 66.144, 46.284], ["M6", 66.144, 51.684], ["M6", 66.144, 57.084], ["M6", 66.144, 62.484], ["M6", 66.144, 67.884], ["M6", 74.304, 3.084], ["M6", 74.304, 8.484], ["M6", 74.304, 13.884], ["M6", 74.304, 19.284], ["M6", 74.304, 24.684], ["M6", 74.304, 30.084], ["M6", 74.304, 35.484], ["M6", 74.304, 40.884], ["M6", 74.304, 46.284], ["M6", 74.304, 51.684], ["M6", 74.304, 57.084], ["M6", 74.304, 62.484], ["M6", 74.304, 67.884], ["M6", 82.464, 3.084], ["M6", 82.464, 8.484], ["M6", 82.464, 13.884], ["M6", 82.464, 19.284], ["M6", 82.464, 24.684], ["M6", 82.464, 30.084], ["M6", 82.464, 35.484], ["M6", 82.464, 40.884], ["M6", 82.464, 46.284], ["M6", 82.464, 51.684], ["M6", 82.464, 57.084], ["M6", 82.464, 62.484], ["M6", 82.464, 67.884], ["M6", 90.624, 3.084], ["M6", 90.624, 8.484], ["M6", 90.624, 13.884], ["M6", 90.624, 19.284], ["M6", 90.624, 24.684], ["M6", 90.624, 30.084], ["M6", 90.624, 35.484], ["M6", 90.624, 40.884], ["M6", 90.624, 46.284], ["M6", 90.624, 51.684], ["M6", 90.624, 57.084], ["M6", 90.624, 62.484], ["M6", 90.624, 67.884], ["M6", 98.784, 3.084], ["M6", 98.784, 8.484], ["M6", 98.784, 13.884], ["M6", 98.784, 19.284], ["M6", 98.784, 24.684], ["M6", 98.784, 30.084], ["M6", 98.784, 35.484], ["M6", 98.784, 40.884], ["M6", 98.784, 46.284], ["M6", 98.784, 51.684], ["M6", 98.784, 57.084], ["M6", 98.784, 62.484], ["M6", 98.784, 67.884]]
