#!/usr/bin/env bash
# Checks on their bad inputs
set -uo pipefail

# Each check must fail on its case under tests/cases and name the fault.

cases=tests/cases
work=${CHECK_DIR:-build/checks}/rejects
mkdir -p "$work"
missed=0

# expect_failure NAME LOG PATTERN...: the run failed and printed every pattern
expect_failure() {
  local name=$1 status=$2 log=$3
  shift 3
  local found=1
  for pattern in "$@"; do
    grep -q -- "$pattern" "$log" || { echo "  missing: $pattern"; found=0; }
  done
  if [ "$status" -ne 0 ] && [ $found -eq 1 ]; then
    echo "PASS $name failed as it must"
  else
    echo "FAIL $name did not fail as it must (exit $status), see $log"
    missed=$((missed + 1))
  fi
}

# scan shift: a broken chain and a chain listed one flop too long
echo "== scan shift on $cases/scan_shift_reject"
python3 checks/scan_shift.py --level scan_reject --macros 0 --netlist $cases/scan_shift_reject/broken_chain.v \
  --chains $cases/scan_shift_reject/scan_chains.txt:1 --models "$CHECK_DIR/models/cells.v" \
  --work "$work/scan_shift" > "$work/scan_shift.log" 2>&1
expect_failure "scan shift" $? "$work/scan_shift.log" \
  "^FAIL scan_in\[3\] -> scan_out\[3\]: 2 flops expected, the pattern does not leave" \
  "^FAIL scan_in\[5\] -> scan_out\[5\]: 3 flops expected, the pattern leaves after 2 cycles" \
  "^PASS scan_ring_in -> scan_ring_out"

# four-state: a scratch copy of the RTL with one register left without reset
echo "== four-state simulation with $cases/four_state_reject/psum_valid_no_reset.patch"
scratch=$(mktemp -d /tmp/four_state_reject.XXXXXX)
cp -r rtl "$scratch/"
if patch -s -d "$scratch" -p1 < $cases/four_state_reject/psum_valid_no_reset.patch; then
  python3 checks/four_state.py --design design.json --rtl-root "$scratch" --partitions pe_tile reduction \
    --models tb/models/fakeram_256x64.sv tb/models/fakeram7_256x32.sv checks/models/clock_gate_cells.v \
    --work "$work/four_state" --simulator "$FOUR_STATE_SIM" > "$work/four_state.log" 2>&1
  expect_failure "four-state simulation" $? "$work/four_state.log" \
    "^FAIL dut.u_tile0.psum_valid is unknown" "^FAIL dut.u_tile3.psum_valid is unknown"
else
  echo "FAIL the patch does not apply to rtl/"
  missed=$((missed + 1))
fi
rm -rf "$scratch"

# flat timing: a boundary path far longer than a cycle, and a late clock
echo "== flat timing on $cases/flat_timing_reject"
FLAT_WORK=$work/flat_timing FLAT_TOP=reject_top \
  FLAT_NETLISTS="$cases/flat_timing_reject/reject_part.v $cases/flat_timing_reject/reject_top.v" \
  FLAT_SPEFS="" FLAT_PARASITICS="" FLAT_CLOCKS=propagated FLAT_SKEW_LIMIT=30 \
  FLAT_SDC_func=$cases/flat_timing_reject/reject_top.func.sdc FLAT_SDC_shift=$cases/flat_timing_reject/reject_top.shift.sdc \
  bash checks/flat_timing.sh > "$work/flat_timing.log" 2>&1
expect_failure "flat timing" $? "$work/flat_timing.log" \
  "^FAIL func SS setup, link: 3 endpoints, worst slack -" "^Flat timing of reject_top: FAIL"

# flat timing: the worst path named when another group comes first
echo "== flat timing on $cases/flat_timing_reject with an input group"
FLAT_WORK=$work/flat_timing_group FLAT_TOP=reject_top \
  FLAT_NETLISTS="$cases/flat_timing_reject/reject_part.v $cases/flat_timing_reject/reject_top.v" \
  FLAT_SPEFS="" FLAT_PARASITICS="" FLAT_CLOCKS=propagated FLAT_SKEW_LIMIT=30 \
  FLAT_SDC_func="$cases/flat_timing_reject/reject_top.func.sdc $cases/flat_timing_reject/reject_top.input_group.sdc" \
  FLAT_SDC_shift=$cases/flat_timing_reject/reject_top.shift.sdc \
  bash checks/flat_timing.sh > "$work/flat_timing_group.log" 2>&1
expect_failure "flat timing worst path" $? "$work/flat_timing_group.log" \
  "^FAIL func SS setup, whole design: worst slack -[0-9.]* ps (u_left/link_q/CLK via u_left/link_e_tx_data to u_right/link_q/D)" \
  "^PASS func FF hold, whole design: worst slack [0-9.]* ps (u_right/link_q/CLK via u_right/link_e_tx_data to link_e_tx_data)"

# targets: too many SLVT cells, pins apart, and the late clock's skew
echo "== targets on $cases/targets_reject"
python3 checks/targets.py --slvt slvt_heavy=$cases/targets_reject/slvt_heavy.v:1 \
  --pins $cases/targets_reject/tile.def $cases/targets_reject/reduction.def $cases/targets_reject/cluster.def \
  --clock-reports "$work/flat_timing/func_SS.clock" > "$work/targets.log" 2>&1
expect_failure "targets" $? "$work/targets.log" \
  "^FAIL SLVT slvt_heavy: 66.7%" "^FAIL pins u_tile0 east to u_tile1 west" \
  "^FAIL pins cluster north over u_tile2" "^FAIL clocks: func SS setup, link: largest clock skew"

# floorplan: the tile's settings with the middle channel moved, M7 and a low
# utilization limit, held against the placed tile
echo "== floorplan check with $cases/floorplan_reject/pe_tile.cfg.tcl"
CHECK_CFG=$cases/floorplan_reject/pe_tile.cfg.tcl LEVEL=pe_tile \
  timeout 600 ${OPENROAD:-openroad} -exit -no_init flow/check_floorplan.tcl > "$work/floorplan.log" 2>&1
expect_failure "floorplan check" $? "$work/floorplan.log" \
  "^FAIL utilization: .* limit 40%" "^FAIL pin_edge: u_cmem0.u_macro pins at x 48.744 face no channel" \
  "^PASS pin_edge: u_omem0.u_macro pins at x 15.576 face a channel" "^FAIL top_layer"

# metal gaps: wires, pads and corners closer than the kit allows, beside
# gaps that it allows
echo "== metal gaps on the GDS that $cases/metal_gaps_reject/make_gds.py writes"
python3 $cases/metal_gaps_reject/make_gds.py "$work/metal_gaps.gds" \
  && python3 checks/metal_gaps.py "$work/metal_gaps.gds" > "$work/metal_gaps.log" 2>&1
expect_failure "metal gaps" $? "$work/metal_gaps.log" \
  "^FAIL M2 any gaps under 18 nm (M2.S.1-5): 1 places" "^  9.0 nm across (0.000, 0.018) to (2.000, 0.027) um" \
  "^FAIL M3 any gaps under 18 nm (M3.S.1-5): 2 places" "^FAIL M2 corner gaps under 20 nm (M2.S.6): 1 places" \
  "^FAIL M3 corner gaps under 20 nm (M3.S.6): 1 places" "^  14.3 nm across" \
  "^FAIL M4 facing gaps under 24 nm (M4.S.1): 1 places" "^PASS M5 facing gaps under 24 nm (M5.S.1): 0 places" \
  "^FAIL metal gaps: 6 places in gaps_reject"

# partition views: a via pad past the outline that neither the abstract nor
# the overhang list holds
echo "== views check on the block that $cases/abstract_overhang_reject/make_case.py writes"
python3 $cases/abstract_overhang_reject/make_case.py "$work/overhang.lef" "$work/overhang.gds" \
  && python3 checks/abstract_overhang.py "$work/overhang.lef" "$work/overhang.gds" > "$work/abstract_overhang.log" 2>&1
expect_failure "views check" $? "$work/abstract_overhang.log" \
  "^PASS M2: 1 shapes past the outline" "^FAIL M3: 1 of the shapes past the outline lie outside the views" \
  "^FAIL views of overhang_reject: 1 shapes past the outline outside them"

# sign-off targets: recipes that sign off configurations without the layout
# checks of every one of them
echo "== sign-off targets of $cases/signoff_targets_reject/Makefile"
python3 checks/signoff_targets.py --makefile $cases/signoff_targets_reject/Makefile > "$work/signoff_targets.log" 2>&1
expect_failure "sign-off targets check" $? "$work/signoff_targets.log" \
  "^FAIL signoff: signs off cluster cluster_b0 pe_tile pe_tile_b0 reduction and runs no layout checks" \
  "^FAIL lp2-signoff: signs off cluster_lp2, and its layout checks leave out cluster_lp2" \
  "^FAIL sp-release: signs off cluster_sp pe_tile_sp reduction_sp, and its layout checks leave out reduction_sp" \
  "^FAIL b1-release: could not read the configurations of \$(call layout_checks,\$(B1_LAYOUTS))" \
  "^PASS lp-signoff: signs off cluster_lp pe_tile_lp and runs the layout checks of each" \
  "^FAIL sign-off targets: 4 faults in 12 targets"

if [ $missed -eq 0 ]; then
  echo "Reject cases: PASS, every check failed on its bad input"
else
  echo "Reject cases: FAIL, $missed checks passed a bad input"
  exit 1
fi
