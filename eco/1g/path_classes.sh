#!/usr/bin/env bash
# Path classes of every level at the grade's clock
#
# usage: eco/1g/path_classes.sh LABEL TILE_CONFIG REDUCTION_CONFIG TOP_CONFIG
# Each level is timed on the netlist and parasitics of its sign-off run in
# SIGNOFF_DIR (build/signoff), with the grade's constraints, one session a
# corner.

set -u
label=$1
tile=$2
reduction=$3
top=$4
out=build/1g/classes
threads=${CLASS_THREADS:-2}
signoff_dir=${SIGNOFF_DIR:-build/signoff}
mkdir -p $out

run_level() {
  local level=$1 corner=$2 netlists=$3 spefs=$4
  local name=${label}_${level}_${corner}
  echo "Timing $level at $corner, log in $out/$name.log"
  PATHS_TOP=$level PATHS_CORNER=$corner PATHS_COUNT=200 PATHS_WINDOW=${CLASS_WINDOW:-100} PATHS_REPORT=$out/$name.txt \
    PATHS_NETLISTS="$netlists" PATHS_SPEFS="$spefs" PATHS_SDC=constraints/${level}_1g.func.sdc \
    timeout 1800 sta -threads $threads -no_init -exit eco/1g/path_classes.tcl > $out/$name.log 2>&1
}

signed() {
  echo $signoff_dir/$1/layout/final.v
}
spef() {
  echo $signoff_dir/$1/parasitics/$2.spef
}

pids=()
for corner in SS FF; do
  run_level pe_tile $corner "$(signed $tile)" ".=$(spef $tile $corner)" &
  pids+=($!)
  run_level reduction $corner "$(signed $reduction)" ".=$(spef $reduction $corner)" &
  pids+=($!)
  top_spefs=".=$(spef $top $corner) u_reduction=$(spef $reduction $corner)"
  for index in 0 1 2 3; do
    top_spefs="$top_spefs u_tile$index=$(spef $tile $corner)"
  done
  run_level cluster $corner "$(signed $top) $(signed $tile) $(signed $reduction)" "$top_spefs" &
  pids+=($!)
done

status=0
for pid in "${pids[@]}"; do
  wait $pid || status=1
done
for level in pe_tile reduction cluster; do
  for corner in SS FF; do
    log=$out/${label}_${level}_${corner}.log
    if ! grep -q "^worst" $log; then
      echo "FAIL $level at $corner did not finish, see $log"
      status=1
      continue
    fi
    grep -h "^path classes\|^class\|^endpoints\|^within\|^worst" $log
  done
done
exit $status
