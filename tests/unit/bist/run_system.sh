#!/usr/bin/env bash
# ============================================================================
# run_system.sh
# TAP to macro BIST test with three faulty macros
# ============================================================================

set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
out=$root/build/bist/system
mkdir -p "$out"
cd "$root"

# Lint
for module in lbs_bist_ctrl lbs_tap; do
  verilator --lint-only -Wall --top-module $module rtl/lbs_*.v models/*.v
done

# Build and run
verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style --top-module tb_bist_system \
  -Mdir "$out/obj" -o tb tests/unit/bist/tb_bist_system.v \
  rtl/lbs_tap.v rtl/lbs_bist_ctrl.v rtl/lbs_tile_bist.v rtl/lbs_march_engine.v \
  rtl/lbs_sram_64x256.v rtl/lbs_sram_256x32.v rtl/lbs_regfile_128x64.v \
  rtl/lbs_sync.v rtl/lbs_reset_sync.v tests/cases/bist/*.v > "$out/build.log" 2>&1
"$out/obj/tb" +fault_target=none +fault=stuck +victim=31 +bit=3 +value=1 > "$out/system.log" || true
grep -E '^(ok|ERROR|run length|faults|PASS|FAIL)' "$out/system.log"
grep -qx PASS "$out/system.log"
