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
