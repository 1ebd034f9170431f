#!/usr/bin/env bash
# Boundary register groups of a top
#
# usage: eco/1g/west_groups.sh LABEL TOP_DEF SDC TILE_CONFIG REDUCTION_CONFIG TOP_CONFIG
# The top is timed flat at SS on the netlists and parasitics of the three
# sign-off runs in SIGNOFF_DIR (build/signoff), and placed from TOP_DEF.

set -u
label=$1
def=$2
sdc=$3
tile=$4
reduction=$5
top=$6
out=build/1g/groups
signoff_dir=${SIGNOFF_DIR:-build/signoff}
mkdir -p $out

signed() {
  echo $signoff_dir/$1/layout/final.v
}
spef() {
  echo $signoff_dir/$1/parasitics/SS.spef
}

spefs=".=$(spef $top) u_reduction=$(spef $reduction)"
for index in 0 1 2 3; do
  spefs="$spefs u_tile$index=$(spef $tile)"
done

echo "Timing and placing the boundary groups of $top ($label), log in $out/$label.log"
GROUPS_CORNER=SS GROUPS_DEF=$def GROUPS_SDC=$sdc GROUPS_REPORT=$out/$label.tsv \
  GROUPS_NETLISTS="$(signed $top) $(signed $tile) $(signed $reduction)" GROUPS_SPEFS="$spefs" \
  timeout 1800 sta -threads ${GROUPS_THREADS:-2} -no_init -exit eco/1g/west_groups.tcl > $out/$label.log 2>&1
status=$?
if [ $status -ne 0 ] || ! grep -q "^wrote " $out/$label.log; then
  echo "FAIL the group table of $label did not finish, see $out/$label.log"
  tail -n 5 $out/$label.log
  exit 1
fi
column -t -s $'\t' $out/$label.tsv
