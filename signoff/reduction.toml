include = "signoff/reduction.limits.toml"
design = "designs/reduction.json"

[files]
synth = "build/reduction/synth.v"
def = "build/reduction/final.def"
gds = "build/reduction/final.gds"

# Modes
[[mode]]
name = "func"
sdc = ["constraints/reduction.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/reduction.shift.sdc"]

# SRAMs of the tiles, which the testbench around the partition holds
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
name = ["psum*", "bcast_*", "net_*", "scan_in*", "scan_out*"]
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
from = ["u_ring_node.ring_resetting_q*", "u_ring_node.g_command.command_seen_q*", "u_ring_node.snapshot_ack_q*"]
reason = "ring reset flag, command acknowledge and snapshot acknowledge, each through a two-stage synchronizer"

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
names = ["psum1_data[32]", "psum1_data[33]", "psum2_data[32]", "psum2_data[33]", "psum3_data[32]", "psum3_data[33]"]
reason = "A sum carries the tag of tile 0's partial, so the tags of the other tiles' partials are not read."

# IR drop fed only where the top's M7 straps cross the M6 straps, as the
# floorplan document tabulates, so that the drop along the partition's own
# straps is counted
[power]
sources.VSS = [["M6", 10.992, 2.700], ["M6", 10.992, 8.100], ["M6", 10.992, 13.500], ["M6", 10.992, 18.900], ["M6", 10.992, 24.300], ["M6", 10.992, 29.700], ["M6", 10.992, 35.100], ["M6", 10.992, 40.500], ["M6", 10.992, 45.900], ["M6", 10.992, 51.300], ["M6", 10.992, 56.700], ["M6", 10.992, 62.100], ["M6", 10.992, 67.500], ["M6", 26.992, 2.700], ["M6", 26.992, 8.100], ["M6", 26.992, 13.500], ["M6", 26.992, 18.900], ["M6", 26.992, 24.300], ["M6", 26.992, 29.700], ["M6", 26.992, 35.100], ["M6", 26.992, 40.500], ["M6", 26.992, 45.900], ["M6", 26.992, 51.300], ["M6", 26.992, 56.700], ["M6", 26.992, 62.100], ["M6", 26.992, 67.500], ["M6", 42.992, 2.700], ["M6", 42.992, 8.100], ["M6", 42.992, 13.500], ["M6", 42.992, 18.900], ["M6", 42.992, 24.300], ["M6", 42.992, 29.700], ["M6", 42.992, 35.100], ["M6", 42.992, 40.500], ["M6", 42.992, 45.900], ["M6", 42.992, 51.300], ["M6", 42.992, 56.700], ["M6", 42.992, 62.100], ["M6", 42.992, 67.500]]
sources.VDD = [["M6", 11.952, 3.084], ["M6", 11.952, 8.484], ["M6", 11.952, 13.884], ["M6", 11.952, 19.284], ["M6", 11.952, 24.684], ["M6", 11.952, 30.084], ["M6", 11.952, 35.484], ["M6", 11.952, 40.884], ["M6", 11.952, 46.284], ["M6", 11.952, 51.684], ["M6", 11.952, 57.084], ["M6", 11.952, 62.484], ["M6", 11.952, 67.884], ["M6", 27.952, 3.084], ["M6", 27.952, 8.484], ["M6", 27.952, 13.884], ["M6", 27.952, 19.284], ["M6", 27.952, 24.684], ["M6", 27.952, 30.084], ["M6", 27.952, 35.484], ["M6", 27.952, 40.884], ["M6", 27.952, 46.284], ["M6", 27.952, 51.684], ["M6", 27.952, 57.084], ["M6", 27.952, 62.484], ["M6", 27.952, 67.884], ["M6", 43.952, 3.084], ["M6", 43.952, 8.484], ["M6", 43.952, 13.884], ["M6", 43.952, 19.284], ["M6", 43.952, 24.684], ["M6", 43.952, 30.084], ["M6", 43.952, 35.484], ["M6", 43.952, 40.884], ["M6", 43.952, 46.284], ["M6", 43.952, 51.684], ["M6", 43.952, 57.084], ["M6", 43.952, 62.484], ["M6", 43.952, 67.884]]
