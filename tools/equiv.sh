#!/usr/bin/env bash
# Equivalence of a netlist with the RTL
set -euo pipefail

level=$1
netlist=$2
shift 2
sources=("$@")

# Run in the real build folder, because eqcheck refuses a path through a link
# and inputs in its own folder. EQUIV_DIR names a revision's folder.
out=${EQUIV_DIR:-build/$level}
mkdir -p "$out"
work=$(realpath "$out")/equiv
rm -rf "$work" "$out/equiv.pass"
mkdir -p "$work/in"
echo "equiv $level: $netlist against the RTL in $work"

# List the SS libraries of every Vt, the SRAMs last
lib_dir=$FLOW_HOME/platforms/asap7/lib/NLDM
libs=()
for vt in RVT LVT SLVT; do
  for group in SEQ INVBUF SIMPLE AO OA; do
    libs+=("$(ls "$lib_dir"/asap7sc7p5t_${group}_${vt}_SS_nldm_2*.lib* | sort | head -n 1)")
  done
done
libs+=("$lib_dir/fakeram_256x64.lib" "$lib_dir/fakeram7_256x32.lib")

# Write the reference, the partitions being boxes at the top
boxes=()
if [ "$level" = cluster ]; then
  boxes=(--blackbox pe_tile --blackbox reduction)
fi
lib_args=()
for lib in "${libs[@]}"; do
  lib_args+=(--lib "$lib")
done
# Leave the scan outputs out of both designs, because the layout flow rewires them
gatesyn ref --top "$level" "${lib_args[@]}" "${boxes[@]}" --remove-port scan_out --remove-port scan_ring_out \
  -o "$work/in/ref.v" --findings "$work/in/ref.findings" "${sources[@]}"

# Copy the netlist without its scan outputs, and the synthesis stages as hints
# where they belong to it
python3 - "$netlist" "$work/in/net.v" "$level" <<'PYTHON'
import re, sys
source, target, top = sys.argv[1:4]
text = open(source).read()
start = re.search(r"^module\s+\\?" + top + r"\b", text, re.M).start()
end = text.index("endmodule", start)
module = text[start:end]
header_end = module.index(";")
header = re.sub(r"\s*\bscan_(?:ring_)?out\b\s*,?", " ", module[:header_end])
header = re.sub(r",\s*\)", ")", header)
body = re.sub(r"^(\s*)output(\s+(?:\[[^]]*\]\s*)?scan_(?:ring_)?out\s*;)", r"\1wire\2", module[header_end:], flags=re.M)
open(target, "w").write(text[:start] + header + body + text[end:])
PYTHON
hints=""
if [ "$netlist" = "$out/synth.v" ] && [ -d "$out/stages" ]; then
  cp -r "$out/stages" "$work/in/stages"
  hints="hints: ['in/stages']"
fi

# Write the job
# Both clocks are listed, so the rule on pulses at clocks and resets is off.
# scan_en is held low, as in functional mode.
quoted=$(printf "'%s', " "${libs[@]}")
cat > "$work/job.yaml" <<EOF
input_paths:
  - ['in/ref.v', 'in/ref.v.boxes']
  - ['in/net.v', 'in/ref.v.boxes']
verilog_design1_top: '$level'
verilog_design2_top: '$level'
liberty_files: [${quoted%, }]
mode: replace
golden_x: dont_care
coarse_cells: true
clock: ['clk', 'ring_clk']
control_rule: off
constants: {scan_en: 0}
$hints
budget_wall_s: 1800
threads: ${THREADS:-4}
report_json: 'report.json'
EOF

# Prove
cd "$work"
if eqcheck --config job.yaml; then
  cd - > /dev/null
  echo "$netlist" > "$out/equiv.pass"
  echo "equiv $level: EQUIVALENT"
else
  status=$?
  echo "equiv $level: FAILED with exit $status (0 is the only pass)"
  exit 1
fi
