#!/usr/bin/env bash
# Mutants that the testbench must catch
set -u
cd "$(dirname "$0")/.."

# Each mutant once survived the bench, which now has a test for it. The
# design must pass the whole bench, and each mutant must fail it.
cases=${MUTANT_TEST_CASES:-tests/cases/mutant_tests}
work=${MUTANT_TEST_DIR:-build/mutant_tests}
rm -rf "$work"
mkdir -p "$work"

# Copy the sources, with a mutant applied if one is named.
make_copy() {
  local copy=$1 mutant=$2
  mkdir -p "$copy/tests"
  cp -r rtl tb "$copy/"
  cp -r tests/cases "$copy/tests/"
  if [ -n "$mutant" ] && ! patch -p1 -s -d "$copy" < "$cases/$mutant.patch"; then
    echo "FAIL mutant $mutant does not apply to rtl/"
    return 1
  fi
}

# Run the bench on a copy, and give its result as pass, fail or error.
bench_result() {
  local copy=$1
  if BENCH_BUILD="$(realpath "$copy")/bench" bash "$copy/tb/run_bench.sh" > "$copy/bench.log" 2>&1; then
    echo pass
  elif grep -q "^[0-9]* passed, [1-9][0-9]* failed" "$copy/bench.log" && ! grep -q "build failed" "$copy/bench.log"; then
    echo fail
  else
    echo error
  fi
}

status=0
check() {
  local name=$1 mutant=$2 want=$3
  local copy=$work/$name
  echo "mutant tests: $name, building and running the bench"
  make_copy "$copy" "$mutant" || { status=1; return; }
  local got
  got=$(bench_result "$copy")
  if [ "$got" = "$want" ]; then
    echo "PASS $name: the bench's result is $got, as it must be"
  else
    echo "FAIL $name: the bench's result is $got, not $want (log in $copy/bench.log)"
    status=1
  fi
  grep -E "^bench: .* FAIL" "$copy/bench.log" | sed 's/^/    /'
}

mutants=("$cases"/*.patch)
if [ ! -e "${mutants[0]}" ]; then
  echo "FAIL no mutant in $cases"
  echo "MUTANT TESTS FAIL"
  exit 1
fi

echo "mutant tests: ${#mutants[@]} mutants from $cases, in $work"
check design "" pass
for file in "${mutants[@]}"; do
  check "$(basename "$file" .patch)" "$(basename "$file" .patch)" fail
done

if [ "$status" = 0 ]; then
  echo "MUTANT TESTS PASS"
else
  echo "MUTANT TESTS FAIL"
fi
exit $status
