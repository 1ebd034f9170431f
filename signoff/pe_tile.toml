include = "signoff/pe_tile.limits.toml"
design = "designs/pe_tile.json"

[files]
synth = "build/pe_tile/synth.v"
def = "build/pe_tile/final.def"
gds = "build/pe_tile/final.gds"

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
model = ["tb/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["tb/models/fakeram7_256x32.sv"]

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

# IR drop fed only where the top's M7 straps cross the M6 straps, as the
# floorplan document tabulates, so that the drop along the partition's own
# straps is counted
[power]
sources.VSS = [["M6", 11.024, 2.700], ["M6", 11.024, 8.100], ["M6", 11.024, 13.500], ["M6", 11.024, 18.900], ["M6", 11.024, 24.300], ["M6", 11.024, 29.700], ["M6", 11.024, 35.100], ["M6", 11.024, 40.500], ["M6", 11.024, 45.900], ["M6", 11.024, 51.300], ["M6", 11.024, 56.700], ["M6", 11.024, 62.100], ["M6", 11.024, 67.500], ["M6", 27.024, 2.700], ["M6", 27.024, 8.100], ["M6", 27.024, 13.500], ["M6", 27.024, 18.900], ["M6", 27.024, 24.300], ["M6", 27.024, 29.700], ["M6", 27.024, 35.100], ["M6", 27.024, 40.500], ["M6", 27.024, 45.900], ["M6", 27.024, 51.300], ["M6", 27.024, 56.700], ["M6", 27.024, 62.100], ["M6", 27.024, 67.500], ["M6", 43.024, 2.700], ["M6", 43.024, 8.100], ["M6", 43.024, 13.500], ["M6", 43.024, 18.900], ["M6", 43.024, 24.300], ["M6", 43.024, 29.700], ["M6", 43.024, 35.100], ["M6", 43.024, 40.500], ["M6", 43.024, 45.900], ["M6", 43.024, 51.300], ["M6", 43.024, 56.700], ["M6", 43.024, 62.100], ["M6", 43.024, 67.500], ["M6", 59.024, 2.700], ["M6", 59.024, 8.100], ["M6", 59.024, 13.500], ["M6", 59.024, 18.900], ["M6", 59.024, 24.300], ["M6", 59.024, 29.700], ["M6", 59.024, 35.100], ["M6", 59.024, 40.500], ["M6", 59.024, 45.900], ["M6", 59.024, 51.300], ["M6", 59.024, 56.700], ["M6", 59.024, 62.100], ["M6", 59.024, 67.500], ["M6", 75.024, 2.700], ["M6", 75.024, 8.100], ["M6", 75.024, 13.500], ["M6", 75.024, 18.900], ["M6", 75.024, 24.300], ["M6", 75.024, 29.700], ["M6", 75.024, 35.100], ["M6", 75.024, 40.500], ["M6", 75.024, 45.900], ["M6", 75.024, 51.300], ["M6", 75.024, 56.700], ["M6", 75.024, 62.100], ["M6", 75.024, 67.500], ["M6", 91.024, 2.700], ["M6", 91.024, 8.100], ["M6", 91.024, 13.500], ["M6", 91.024, 18.900], ["M6", 91.024, 24.300], ["M6", 91.024, 29.700], ["M6", 91.024, 35.100], ["M6", 91.024, 40.500], ["M6", 91.024, 45.900], ["M6", 91.024, 51.300], ["M6", 91.024, 56.700], ["M6", 91.024, 62.100], ["M6", 91.024, 67.500]]
sources.VDD = [["M6", 11.984, 3.084], ["M6", 11.984, 8.484], ["M6", 11.984, 13.884], ["M6", 11.984, 19.284], ["M6", 11.984, 24.684], ["M6", 11.984, 30.084], ["M6", 11.984, 35.484], ["M6", 11.984, 40.884], ["M6", 11.984, 46.284], ["M6", 11.984, 51.684], ["M6", 11.984, 57.084], ["M6", 11.984, 62.484], ["M6", 11.984, 67.884], ["M6", 27.984, 3.084], ["M6", 27.984, 8.484], ["M6", 27.984, 13.884], ["M6", 27.984, 19.284], ["M6", 27.984, 24.684], ["M6", 27.984, 30.084], ["M6", 27.984, 35.484], ["M6", 27.984, 40.884], ["M6", 27.984, 46.284], ["M6", 27.984, 51.684], ["M6", 27.984, 57.084], ["M6", 27.984, 62.484], ["M6", 27.984, 67.884], ["M6", 43.984, 3.084], ["M6", 43.984, 8.484], ["M6", 43.984, 13.884], ["M6", 43.984, 19.284], ["M6", 43.984, 24.684], ["M6", 43.984, 30.084], ["M6", 43.984, 35.484], ["M6", 43.984, 40.884], ["M6", 43.984, 46.284], ["M6", 43.984, 51.684], ["M6", 43.984, 57.084], ["M6", 43.984, 62.484], ["M6", 43.984, 67.884], ["M6", 59.984, 3.084], ["M6", 59.984, 8.484], ["M6", 59.984, 13.884], ["M6", 59.984, 19.284], ["M6", 59.984, 24.684], ["M6", 59.984, 30.084], ["M6", 59.984, 35.484], ["M6", 59.984, 40.884], ["M6", 59.984, 46.284], ["M6", 59.984, 51.684], ["M6", 59.984, 57.084], ["M6", 59.984, 62.484], ["M6", 59.984, 67.884], ["M6", 75.984, 3.084], ["M6", 75.984, 8.484], ["M6", 75.984, 13.884], ["M6", 75.984, 19.284], ["M6", 75.984, 24.684], ["M6", 75.984, 30.084], ["M6", 75.984, 35.484], ["M6", 75.984, 40.884], ["M6", 75.984, 46.284], ["M6", 75.984, 51.684], ["M6", 75.984, 57.084], ["M6", 75.984, 62.484], ["M6", 75.984, 67.884], ["M6", 91.984, 3.084], ["M6", 91.984, 8.484], ["M6", 91.984, 13.884], ["M6", 91.984, 19.284], ["M6", 91.984, 24.684], ["M6", 91.984, 30.084], ["M6", 91.984, 35.484], ["M6", 91.984, 40.884], ["M6", 91.984, 46.284], ["M6", 91.984, 51.684], ["M6", 91.984, 57.084], ["M6", 91.984, 62.484], ["M6", 91.984, 67.884]]
