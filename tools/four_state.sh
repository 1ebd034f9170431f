#!/usr/bin/env bash
# Four-state simulation command
set -euo pipefail

file_list=$1
top=$2

# poppy starts every register at X, which the reset check needs.
exec poppy sim -f "$file_list" --top "$top" --seed 1 --threads 4
