# Written by eco/lp/configs.py from signoff/cluster_b0.toml: edit that file and run make lp-configs
include = "signoff/cluster_lp.limits.toml"
design = "designs/cluster_lp.json"

[files]
synth = "build/cluster/synth.v"
def = "build/lp/cluster/final.def"
gds = "build/lp/cluster/final.gds"

# The release's top is an ECO on the routed B0 top before its clock balance,
# with the release's tiles in B0's sites, so its own logic, ports and pins
# stay those of B0
[frozen]
start = "build/b0/cluster/routed.def"
keep = ["ports", "pins", "pin_order", "outline", "logic"]
reason = "the release's tiles keep B0's ports, so the top's netlist and boundary stay those of the routed B0 top that its ECO starts from, and only sizing and buffering may follow the new tile views"

# Targets of revision B0, which the release keeps
[[goal]]
figure = "die_area_um2"
max = 48547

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
sdc = ["constraints/cluster.func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/cluster.shift.sdc"]

# Hardened partitions: the release's tile and the A0 reduction partition
[[macro]]
name = "pe_tile"
lef = "build/lp/pe_tile/views/pe_tile.lef"
gds = "build/lp/pe_tile/final.gds"
lib = { slow = "build/lp/pe_tile/views/pe_tile_ss.lib", typical = "build/lp/pe_tile/views/pe_tile_tt.lib", fast = "build/lp/pe_tile/views/pe_tile_ff.lib" }
report = "build/signoff/pe_tile_lp/report.json"

[[macro]]
name = "reduction"
lef = "build/reduction/views/reduction.lef"
gds = "build/reduction/final.gds"
lib = { slow = "build/reduction/views/reduction_ss.lib", typical = "build/reduction/views/reduction_tt.lib", fast = "build/reduction/views/reduction_ff.lib" }

# SRAMs inside the tiles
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

# Port budgets beside the locked ones
[[timing.port]]
name = ["scan_in*", "scan_out*"]
modes = ["func"]
input_ns = [0.0, 0.600]
output_ns = [0.0, 0.600]

[[timing.port]]
name = ["scan_ring_*"]
modes = ["func"]
input_ns = [0.0, 8.0]
output_ns = [0.0, 8.0]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 6.0]
output_ns = [0.0, 6.0]

# Resets
[[crossing]]
scheme = "reset"
from = ["rst_n", "ring_rst_n"]
modes = ["func"]
reason = "asynchronous reset pins, each synchronized once by a two-stage synchronizer of its own clock"

[[crossing]]
scheme = "other"
from = ["rst_n", "ring_rst_n"]
modes = ["shift"]
reason = "in shift mode, where scan_en is timed, the reset pins reach their synchronizers' first stages through the scan flops' functional input, which takes them only with scan_en at 0, as in capture; the functional mode's reset entry checks that structure, and in shift the stages take their chains instead"

# Ring and core crossings of the top's ring node
[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.ring_resetting_q*", "u_ring_node.snapshot_ack_q*"]
reason = "ring reset flag and snapshot acknowledge, each through a two-stage synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.snapshot_request_q*"]
gated_by = ["u_ring_node.u_ring_reset_sync.stage2_q*"]
reason = "snapshot request, whose synchronizer the synchronized ring reset flag clears"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.snapshot_hold_q*"]
reason = "snapshot words held while the acknowledge crosses"

# Coverage
[[coverage.exclude]]
module = "load_node"
text = ["(command_q == CMD_LOAD_OMEM) || (command_q == CMD_UNLOAD_OMEM)"]
reason = "The engine sends data beats into the load wave only behind a LOAD_CMEM, LOAD_OMEM or UNLOAD_OMEM header, so a named data beat never meets another command."
