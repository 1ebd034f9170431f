#!/usr/bin/env bash
# Better tests for surviving mutants
set -u
cd "$(dirname "$0")/.."

# The test stands in a patch on a copy of the testbench, because the
# signed-off testbench is locked. Each mutant must pass the locked bench's
# run and fail the same run with the test added, and the design must pass
# both.
cases=${MUTANT_TEST_CASES:-tests/cases/mutant_tests}
work=${MUTANT_TEST_DIR:-build/mutant_tests}
run="+test=reset_ring +seed=1"
rm -rf "$work"
mkdir -p "$work"

# Copy the sources, with or without the test and a mutant.
make_copy() {
  local copy=$1 with_test=$2 mutant=$3
  mkdir -p "$copy/tests"
  cp -r rtl tb "$copy/"
  cp -r tests/cases "$copy/tests/"
  echo "$run" > "$copy/tb/runs.txt"
  if [ "$with_test" = 1 ] && ! patch -p1 -s -d "$copy" < "$cases/ring_reset_in_core_reset.patch"; then
    echo "FAIL the test's patch does not apply to tb/"
    return 1
  fi
  if [ -n "$mutant" ] && ! patch -p1 -s -d "$copy" < "$cases/$mutant.patch"; then
    echo "FAIL mutant $mutant does not apply to rtl/"
    return 1
  fi
}

# Run the one bench run of a copy, and give its result as pass or fail.
bench_result() {
  local copy=$1
  if BENCH_BUILD="$(realpath "$copy")/bench" bash "$copy/tb/run_bench.sh" > "$copy/bench.log" 2>&1; then
    echo pass
  elif grep -q "^bench: test=reset_ring,seed=1 *FAIL" "$copy/bench.log" && ! grep -q "build failed" "$copy/bench.log"; then
    echo fail
  else
    echo error
  fi
}

status=0
check() {
  local name=$1 mutant=$2 with_test=$3 want=$4
  local copy=$work/$name
  make_copy "$copy" "$with_test" "$mutant" || { status=1; return; }
  local got
  got=$(bench_result "$copy")
  if [ "$got" = "$want" ]; then
    echo "PASS $name: the run's result is $got, as it must be"
  else
    echo "FAIL $name: the run's result is $got, not $want (log in $copy/bench.log)"
    status=1
  fi
}

echo "mutant tests: $run, in $work"
check design_locked_bench "" 0 pass
check design_with_test "" 1 pass
for file in "$cases"/*.patch; do
  mutant=$(basename "$file" .patch)
  [ "$mutant" = ring_reset_in_core_reset ] && continue
  check "${mutant}_locked_bench" "$mutant" 0 pass
  check "${mutant}_with_test" "$mutant" 1 fail
done

if [ "$status" = 0 ]; then
  echo "MUTANT TESTS PASS"
else
  echo "MUTANT TESTS FAIL"
fi
exit $status
