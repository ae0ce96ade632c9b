#!/bin/sh
# ============================================================================
# run.sh
# Build and run the ingress unit testbench
# ============================================================================

set -e
root=$(cd "$(dirname "$0")/../../.." && pwd)
out=${1:-$root/build/unit/ingress}
mkdir -p "$out"

verilator --binary --assert --timing -j 2 -Wno-fatal -Wno-lint -Wno-style \
  --timescale 1ns/1ps --top-module tb_lbs_ingress -Mdir "$out" \
  "$root/tests/unit/ingress/tb_lbs_ingress.sv" \
  "$root/rtl/lbs_ingress.v" \
  "$root/rtl/lbs_clock_gate.v" > "$out/build.log"

"$out/Vtb_lbs_ingress" | tee "$out/run.log"
grep -q '^PASS$' "$out/run.log"
