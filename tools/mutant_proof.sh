#!/usr/bin/env bash
# Equivalence of a mutated design with the RTL
set -euo pipefail
cd "$(dirname "$0")/.."

# A case folder under tests/cases/mutant_proofs holds mutant.patch, which
# applies the mutation to a copy of rtl/, and case.txt, which names the top
# ("top NAME"), the RTL files ("files ..."), the clocks ("clocks ...") and
# any partitions that stay black boxes ("boxes ...").
# A wrapper.sv in the folder joins the mutated unit to the logic that reads it.
name=$1
case_dir=tests/cases/mutant_proofs/$name
out=${PROOF_DIR:-build/mutant_proofs}/$name
mkdir -p "$out"
work=$(realpath "$out")/equiv
rm -rf "$work" "$out/proof.pass"
mkdir -p "$work/in" "$work/mutant"
echo "mutant proof $name: in $work"

top=$(awk '$1 == "top" { print $2 }' "$case_dir/case.txt")
read -r -a files <<< "$(awk '$1 == "files" { $1 = ""; print }' "$case_dir/case.txt")"
read -r -a clocks <<< "$(awk '$1 == "clocks" { $1 = ""; print }' "$case_dir/case.txt")"
read -r -a box_names <<< "$(awk '$1 == "boxes" { $1 = ""; print }' "$case_dir/case.txt")"
ref_boxes=()
for box in "${box_names[@]}"; do
  ref_boxes+=(--blackbox "$box")
done
wrapper=()
[ -f "$case_dir/wrapper.sv" ] && wrapper=("$case_dir/wrapper.sv")

# Apply the mutation to a copy of the RTL
cp -r rtl "$work/mutant/rtl"
patch -p1 -s -d "$work/mutant" < "$case_dir/mutant.patch"
mutant_files=()
for file in "${files[@]}"; do
  mutant_files+=("$work/mutant/$file")
done

# List the SS libraries of every Vt, the SRAMs last
lib_dir=$FLOW_HOME/platforms/asap7/lib/NLDM
libs=()
for vt in RVT LVT SLVT; do
  for group in SEQ INVBUF SIMPLE AO OA; do
    libs+=("$(ls "$lib_dir"/asap7sc7p5t_${group}_${vt}_SS_nldm_2*.lib* | sort | head -n 1)")
  done
done
libs+=("$lib_dir/fakeram_256x64.lib" "$lib_dir/fakeram7_256x32.lib")
lib_args=()
for lib in "${libs[@]}"; do
  lib_args+=(--lib "$lib")
done

# Write the design as the reference and synthesize the mutant
gatesyn ref --top "$top" "${lib_args[@]}" "${ref_boxes[@]}" -o "$work/in/design.v" --findings "$work/in/design.findings" \
  "${files[@]}" "${wrapper[@]}" > "$work/design_ref.log" 2>&1
PROOF_TOP=$top PROOF_BOXES="${box_names[*]}" THREADS=${THREADS:-4} gatesyn tools/mutant_synth.tcl "$work/in/mutant" \
  "${mutant_files[@]}" "${wrapper[@]}" > "$work/mutant_synth.log" 2>&1

# Write the job
# Both designs start from their reset, after which rst_n is a free input
# again. scan_en is held low, as in functional mode.
quoted=$(printf "'%s', " "${libs[@]}")
clock_list=$(printf "'%s', " "${clocks[@]}")
# A case with "gates enables" reads each clock gate as its registers' enable.
gates=""
if [ "$(awk '$1 == "gates" { print $2 }' "$case_dir/case.txt")" = enables ]; then
  gates="clock_gates: as_enables"
fi
# Hold scan_en low where the top has it
constants=""
module_line=$(grep -m 1 "^module $top(" "$work/in/design.v" || true)
if grep -qw scan_en <<< "$module_line"; then
  constants="constants: {scan_en: 0}"
fi
rule=""
resets="rst_n: 0"
if [ "${#clocks[@]}" -gt 1 ]; then
  rule="control_rule: off"
  resets="rst_n: 0, ring_rst_n: 0"
fi
cat > "$work/job.yaml" <<EOF
input_paths:
  - ['in/design.v', 'in/design.v.boxes']
  - ['in/mutant/synth.v', 'in/design.v.boxes']
verilog_design1_top: '$top'
verilog_design2_top: '$top'
liberty_files: [${quoted%, }]
mode: reset
reset: {$resets}
reset_cycles: 8
golden_x: dont_care
coarse_cells: true
clock: [${clock_list%, }]
$rule
$gates
$constants
budget_wall_s: ${PROOF_SECONDS:-900}
threads: ${THREADS:-4}
report_json: 'report.json'
log_file: 'proof.log'
EOF

# Prove, with a hard stop a minute after the proof's own budget
cd "$work"
echo "mutant proof $name: proving, budget ${PROOF_SECONDS:-900} s, ${THREADS:-4} threads"
start=$SECONDS
status=0
timeout $(( ${PROOF_SECONDS:-900} + 60 )) eqcheck --config job.yaml > run.log 2>&1 || status=$?
elapsed=$(( SECONDS - start ))
if [ "$status" -eq 0 ]; then
  cd - > /dev/null
  echo "$name" > "$out/proof.pass"
  echo "mutant proof $name: EQUIVALENT after $elapsed s"
  exit 0
fi
case $status in
  1) verdict="NOT EQUIVALENT" ;;
  2) verdict="UNDECIDED (no answer)" ;;
  124) verdict="STOPPED at the time limit" ;;
  *) verdict="NOT RUN (exit $status)" ;;
esac
tail -n 5 run.log
echo "mutant proof $name: FAILED, $verdict after $elapsed s (0 is the only pass)"
exit 1
