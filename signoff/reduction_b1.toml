# Written by eco/sp/configs.py from signoff/reduction.toml: edit that file and run make sp-configs
include = "signoff/reduction.limits.toml"
design = "designs/reduction_b1.json"

[files]
synth = "build/b1/reduction/synth.v"
def = "build/b1/reduction/final.def"
gds = "build/b1/reduction/final.gds"

# Revision B1 changes wires and vias of release 1.5's reduction partition only
[frozen]
start = "build/sp/reduction/final.def"
keep = ["base_layers", "ports", "pins", "pin_order", "outline"]
reason = "revision B1 is a metal-only change of release 1.5's reduction partition: spare cells take the new logic and only wires and vias change, so the cells, their places and fill, the ports, pins, pin order and outline stay those of release 1.5"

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
model = ["build/b1/src/tb/models/fakeram_256x64.sv"]

[[macro]]
name = "fakeram7_256x32"
model = ["build/b1/src/tb/models/fakeram7_256x32.sv"]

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

# IR drop fed only where the top's M7 straps cross the M6 straps, so that
# the drop along the partition's own straps is counted. The sources are
# written by: python3 flow/feed_points.py --top-straps 0.576 0.384 8.16 4.08
#   --partition-straps 0.288 0.096 5.4 2.7 --origin 501.072 --size 31.32 68.04
[power]
sources.VSS = [["M6", 0.768, 2.700], ["M6", 0.768, 8.100], ["M6", 0.768, 13.500], ["M6", 0.768, 18.900], ["M6", 0.768, 24.300], ["M6", 0.768, 29.700], ["M6", 0.768, 35.100], ["M6", 0.768, 40.500], ["M6", 0.768, 45.900], ["M6", 0.768, 51.300], ["M6", 0.768, 56.700], ["M6", 0.768, 62.100], ["M6", 0.768, 67.500], ["M6", 8.928, 2.700], ["M6", 8.928, 8.100], ["M6", 8.928, 13.500], ["M6", 8.928, 18.900], ["M6", 8.928, 24.300], ["M6", 8.928, 29.700], ["M6", 8.928, 35.100], ["M6", 8.928, 40.500], ["M6", 8.928, 45.900], ["M6", 8.928, 51.300], ["M6", 8.928, 56.700], ["M6", 8.928, 62.100], ["M6", 8.928, 67.500], ["M6", 17.088, 2.700], ["M6", 17.088, 8.100], ["M6", 17.088, 13.500], ["M6", 17.088, 18.900], ["M6", 17.088, 24.300], ["M6", 17.088, 29.700], ["M6", 17.088, 35.100], ["M6", 17.088, 40.500], ["M6", 17.088, 45.900], ["M6", 17.088, 51.300], ["M6", 17.088, 56.700], ["M6", 17.088, 62.100], ["M6", 17.088, 67.500], ["M6", 25.248, 2.700], ["M6", 25.248, 8.100], ["M6", 25.248, 13.500], ["M6", 25.248, 18.900], ["M6", 25.248, 24.300], ["M6", 25.248, 29.700], ["M6", 25.248, 35.100], ["M6", 25.248, 40.500], ["M6", 25.248, 45.900], ["M6", 25.248, 51.300], ["M6", 25.248, 56.700], ["M6", 25.248, 62.100], ["M6", 25.248, 67.500]]
sources.VDD = [["M6", 1.728, 3.084], ["M6", 1.728, 8.484], ["M6", 1.728, 13.884], ["M6", 1.728, 19.284], ["M6", 1.728, 24.684], ["M6", 1.728, 30.084], ["M6", 1.728, 35.484], ["M6", 1.728, 40.884], ["M6", 1.728, 46.284], ["M6", 1.728, 51.684], ["M6", 1.728, 57.084], ["M6", 1.728, 62.484], ["M6", 1.728, 67.884], ["M6", 9.888, 3.084], ["M6", 9.888, 8.484], ["M6", 9.888, 13.884], ["M6", 9.888, 19.284], ["M6", 9.888, 24.684], ["M6", 9.888, 30.084], ["M6", 9.888, 35.484], ["M6", 9.888, 40.884], ["M6", 9.888, 46.284], ["M6", 9.888, 51.684], ["M6", 9.888, 57.084], ["M6", 9.888, 62.484], ["M6", 9.888, 67.884], ["M6", 18.048, 3.084], ["M6", 18.048, 8.484], ["M6", 18.048, 13.884], ["M6", 18.048, 19.284], ["M6", 18.048, 24.684], ["M6", 18.048, 30.084], ["M6", 18.048, 35.484], ["M6", 18.048, 40.884], ["M6", 18.048, 46.284], ["M6", 18.048, 51.684], ["M6", 18.048, 57.084], ["M6", 18.048, 62.484], ["M6", 18.048, 67.884], ["M6", 26.208, 3.084], ["M6", 26.208, 8.484], ["M6", 26.208, 13.884], ["M6", 26.208, 19.284], ["M6", 26.208, 24.684], ["M6", 26.208, 30.084], ["M6", 26.208, 35.484], ["M6", 26.208, 40.884], ["M6", 26.208, 46.284], ["M6", 26.208, 51.684], ["M6", 26.208, 57.084], ["M6", 26.208, 62.484], ["M6", 26.208, 67.884]]
