#!/usr/bin/env bash
# Arithmetic unit tests: build and run each testbench in Verilator
set -u

ROOT=$(cd "$(dirname "$0")/../../.." && pwd)
BUILD=${BUILD_DIR:-${TMPDIR:-/tmp}/lepe-unit-fp}
CASES=${CASES_DIR:-$ROOT/tests/cases/fp_unit}
JOBS=4

mkdir -p "$BUILD"
total_passed=0
total_failed=0

# run_bench NAME PLUSARGS.. builds tb_NAME and runs it
run_bench() {
  local name=$1
  shift
  local log="$BUILD/$name.log"

  echo "== $name: building"
  if ! verilator --binary --timing -O2 --build-jobs "$JOBS" \
      -Wno-fatal --top-module "tb_$name" -Mdir "$BUILD/$name" \
      "$ROOT/rtl/fp_leading_zeros.sv" "$ROOT/rtl/fp_recip_seed.sv" \
      "$ROOT/rtl/fp_unit.sv" "$ROOT/rtl/fp_adder.sv" "$ROOT/rtl/fp_divider.sv" \
      "$ROOT/tests/unit/fp/tb_$name.sv" > "$BUILD/$name.build.log" 2>&1; then
    tail -20 "$BUILD/$name.build.log"
    echo "== $name: build failed"
    total_failed=$((total_failed + 1))
    return
  fi

  echo "== $name: running"
  "$BUILD/$name/Vtb_$name" "$@" 2>&1 | tee "$log"
  local status=${PIPESTATUS[0]}

  # Take the counts from the bench's last summary line, and fail a bench
  # that exits non-zero or prints none.
  local summary
  summary=$(grep -E '^[0-9]+ passed, [0-9]+ failed$' "$log" | tail -1)
  if [ -z "$summary" ]; then
    echo "== $name: no summary line (exit $status)"
    total_failed=$((total_failed + 1))
    return
  fi
  local passed failed
  passed=$(echo "$summary" | cut -d' ' -f1)
  failed=$(echo "$summary" | cut -d' ' -f3)
  if [ "$status" -ne 0 ] && [ "$failed" -eq 0 ]; then
    failed=1
  fi
  total_passed=$((total_passed + passed))
  total_failed=$((total_failed + failed))
  echo "== $name: $passed passed, $failed failed"
}

run_bench fp_unit "+fma=$CASES/fma.hex" "+divide=$CASES/tile_divide.hex"
run_bench fp_adder "+vectors=$CASES/add.hex"
run_bench fp_divider "+vectors=$CASES/divide.hex"

echo "$total_passed passed, $total_failed failed"
[ "$total_failed" -eq 0 ]
