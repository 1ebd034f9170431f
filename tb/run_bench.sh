#!/usr/bin/env bash
# Build the cluster testbench and run each line of tb/runs.txt
set -u
cd "$(dirname "$0")/.."

build=${BENCH_BUILD:-build/bench}
period_ns=1.111
mkdir -p "$build/logs"

# Compile with the package first and the SRAM and clock gate models
files=(rtl/lepe_pkg.sv)
for file in rtl/*.sv; do
  [ "$file" = rtl/lepe_pkg.sv ] || files+=("$file")
done
files+=(tb/models/*.sv tb/cluster_tb.sv)

echo "bench: building in $build"
start=$(date +%s)
if ! verilator --binary --timing -O2 -CFLAGS -O2 -j 4 -Wno-fatal -Wno-lint -Wno-style \
    --top-module cluster_tb -Itb -Mdir "$build/obj" -o cluster_tb "${files[@]}" \
    > "$build/logs/build.log" 2>&1; then
  grep -E "%Error" "$build/logs/build.log" | head -20
  echo "bench: build failed, see $build/logs/build.log"
  echo "0 passed, 1 failed"
  exit 1
fi
echo "bench: built in $(( $(date +%s) - start )) s"

# Run each line of plusargs and read its last line
passed=0
failed=0
total_start=$(date +%s.%N)
while IFS= read -r line || [ -n "$line" ]; do
  line=${line%%#*}
  [ -z "${line// }" ] && continue
  name=$(echo "$line" | tr -d '+' | tr ' ' ',')
  log="$build/logs/$name.log"
  run_start=$(date +%s.%N)
  # shellcheck disable=SC2086
  timeout 300 "$build/obj/cluster_tb" $line "+period_ns=$period_ns" > "$log" 2>&1
  seconds=$(awk -v a="$run_start" -v b="$(date +%s.%N)" 'BEGIN { printf "%.2f", b - a }')
  # skip the simulator's own closing lines, which start with "- "
  last=$(grep -v '^- ' "$log" | tail -n 1)
  if [ "$last" = "BENCH PASS" ] && ! grep -qE "BENCH FAIL|%Error|Assertion failed" "$log"; then
    passed=$((passed + 1))
    printf "bench: %-24s PASS  %6.2f s\n" "$name" "$seconds"
  else
    failed=$((failed + 1))
    printf "bench: %-24s FAIL  %6.2f s\n" "$name" "$seconds"
    grep -m 3 -E "ERROR|Error|BENCH FAIL" "$log" | sed 's/^/    /'
  fi
  grep -h "^FIGURE" "$log" | sed 's/^/    /'
done < tb/runs.txt
echo "bench: all runs took $(awk -v a="$total_start" -v b="$(date +%s.%N)" 'BEGIN { printf "%.1f", b - a }') s"

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ] && [ "$passed" -gt 0 ]
