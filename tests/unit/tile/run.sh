#!/usr/bin/env bash
# Build and run the tile smoke test in Verilator
set -euo pipefail
root="$(cd "$(dirname "$0")/../../.." && pwd)"
build="${BUILD_DIR:-$root/build}/tile_smoke"
mkdir -p "$build"

sources=(
  rtl/lepe_pkg.sv
  rtl/clock_gate.sv
  rtl/synchronizer.sv
  rtl/ring_node.sv
  rtl/receive_fifo.sv
  rtl/link_credit.sv
  rtl/load_node.sv
  rtl/unload_node.sv
  rtl/tile_sequencer.sv
  rtl/tile_issue.sv
  rtl/operand_store.sv
  rtl/tile_writeback.sv
  rtl/perf_counters.sv
  rtl/sram_256x64.sv
  rtl/sram_256x32.sv
  rtl/fp_leading_zeros.sv
  rtl/fp_recip_seed.sv
  rtl/fp_unit.sv
  rtl/pe_tile.sv
  tb/models/ICGx1_ASAP7_75t_R.sv
  tb/models/fakeram_256x64.sv
  tb/models/fakeram7_256x32.sv
  tests/unit/tile/tile_smoke_tb.sv
)

echo "tile smoke: building in $build"
cd "$root"
verilator --binary --timing -j 4 --timescale 1ns/1ps --top tile_smoke_tb -Wno-PINCONNECTEMPTY \
  --Mdir "$build" -o tile_smoke "${sources[@]}" > "$build/build.log" 2>&1 || {
  tail -40 "$build/build.log"
  echo "tile smoke: build failed"
  exit 1
}

echo "tile smoke: running"
"$build/tile_smoke"
