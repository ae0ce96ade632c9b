#!/bin/sh
# ============================================================================
# run.sh
# Build and run the egress unit testbench
# ============================================================================

set -e
root=$(cd "$(dirname "$0")/../../.." && pwd)
out=${1:-$root/build/unit/egress}
mkdir -p "$out"

verilator --binary --assert --timing -j 2 -Wno-fatal -Wno-lint -Wno-style \
  --timescale 1ns/1ps --top-module tb_lbs_egress -Mdir "$out" \
  "$root/tests/unit/egress/tb_lbs_egress.sv" \
  "$root/rtl/lbs_egress.v" \
  "$root/rtl/lbs_clock_gate.v" \
  "$root/rtl/lbs_sram_64x256.v" \
  "$root/models/fakeram7_64x256.v" > "$out/build.log"

"$out/Vtb_lbs_egress" | tee "$out/run.log"
grep -q '^PASS$' "$out/run.log"
