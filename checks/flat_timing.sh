#!/usr/bin/env bash
# Flat timing sessions
set -uo pipefail

work=$FLAT_WORK
mkdir -p "$work"

# run one session
session() {
  local mode=$1 corner=$2
  local name=${mode}_$corner
  local sdc_variable=FLAT_SDC_$mode
  FLAT_MODE=$mode FLAT_CORNER=$corner FLAT_SDC=${!sdc_variable} \
    FLAT_SPEFS=${FLAT_SPEFS//%CORNER%/$corner} \
    FLAT_REPORT=$work/$name.rpt FLAT_CLOCK_REPORT=$work/$name.clock \
    timeout "${FLAT_TIMEOUT:-1800}" sta -threads 2 -no_init -exit checks/flat_timing.tcl > "$work/$name.log" 2>&1
  echo $? > "$work/$name.status"
}

# Time each mode at SS for setup and at FF for hold, one corner a session
# as sign-off does, two sessions at a time.
rm -f "$work"/*.rpt "$work"/*.clock "$work"/*.status
echo "Timing $FLAT_TOP flat in func and shift, logs in $work"
for mode in func shift; do
  session "$mode" SS &
  session "$mode" FF &
  wait
  echo "$mode done"
done

# A session that left no verdict failed, whatever its exit status.
failed=0
for name in func_SS func_FF shift_SS shift_FF; do
  echo "== $name"
  if [ -f "$work/$name.rpt" ]; then
    grep -E "^(PASS|FAIL|Parasitics|Clocks) " "$work/$name.rpt"
  fi
  if [ "$(cat "$work/$name.status" 2>/dev/null)" != 0 ] || ! grep -q "^Flat timing .*: PASS$" "$work/$name.rpt" 2>/dev/null; then
    echo "FAIL $name, see $work/$name.log"
    [ -f "$work/$name.rpt" ] || tail -n 5 "$work/$name.log"
    failed=$((failed + 1))
  fi
done

if [ $failed -eq 0 ]; then
  echo "Flat timing of $FLAT_TOP: PASS"
else
  echo "Flat timing of $FLAT_TOP: FAIL, $failed of 4 sessions"
  exit 1
fi
