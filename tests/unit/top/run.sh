#!/usr/bin/env bash
# Top-level smoke tests: ring node, reduction partition, cluster top
set -u

ROOT=$(cd "$(dirname "$0")/../../.." && pwd)
BUILD=${BUILD_DIR:-${TMPDIR:-/tmp}/lepe-unit-top}
JOBS=4

mkdir -p "$BUILD"
passed=0
failed=0
failures=""

RTL="$ROOT/rtl"
MODELS="$ROOT/tb/models"
TESTS="$ROOT/tests/unit/top"
COMMON=("$RTL/lepe_pkg.sv" "$TESTS/fp32_ref_pkg.sv" "$RTL/synchronizer.sv" "$RTL/clock_gate.sv"
        "$MODELS/ICGx1_ASAP7_75t_R.sv")
REDUCTION=("$RTL/fp_leading_zeros.sv" "$RTL/fp_adder.sv" "$RTL/fp_divider.sv" "$RTL/ring_node.sv"
           "$RTL/shift_fifo.sv" "$RTL/sum_tree.sv" "$RTL/reduction_control.sv" "$RTL/reduction.sv")

# run_bench NAME FILES.. builds NAME from the files and runs it
run_bench() {
  local name=$1
  shift
  local log="$BUILD/$name.log"

  echo "== $name: building"
  if ! verilator --binary --timing -O2 --build-jobs "$JOBS" -Wno-fatal \
      --top-module "$name" -Mdir "$BUILD/$name" "$@" > "$BUILD/$name.build.log" 2>&1; then
    tail -20 "$BUILD/$name.build.log"
    echo "== $name: build failed"
    failed=$((failed + 1))
    failures="$failures $name"
    return
  fi

  echo "== $name: running"
  "$BUILD/$name/V$name" 2>&1 | tee "$log"
  local status=${PIPESTATUS[0]}

  # A bench passes only with exit 0 and its own PASS line.
  if [ "$status" -eq 0 ] && grep -q "^$name: PASS$" "$log"; then
    passed=$((passed + 1))
  else
    echo "== $name: failed (exit $status)"
    failed=$((failed + 1))
    failures="$failures $name"
  fi
}

run_bench ring_node_tb "${COMMON[@]}" "$RTL/ring_node.sv" "$TESTS/ring_node_tb.sv"

run_bench reduction_tb "${COMMON[@]}" "${REDUCTION[@]}" "$TESTS/reduction_tb.sv"

# the cluster takes every RTL file and the SRAM models
mapfile -t ALL_RTL < <(ls "$RTL"/*.sv | grep -v -e '/lepe_pkg.sv$' -e '/synchronizer.sv$' -e '/clock_gate.sv$')
run_bench cluster_top_tb "${COMMON[@]}" "${ALL_RTL[@]}" "$MODELS/fakeram7_256x32.sv" "$MODELS/fakeram_256x64.sv" \
  "$TESTS/cluster_top_tb.sv"

[ -z "$failures" ] || echo "failed:$failures"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ] && [ "$passed" -gt 0 ]
