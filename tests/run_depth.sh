#!/bin/bash
# ============================================================================
# run_depth.sh
# Broadcast test at another pointer-queue depth
# ============================================================================

set -u

depth=${1:?usage: tests/run_depth.sh QUEUE_DEPTH}
root=$(cd "$(dirname "$0")/.." && pwd)
folder=$root/build/bench/depth$depth

# Copy of the RTL with only the default of QUEUE_DEPTH changed
rm -rf "$folder"
mkdir -p "$folder"
cp -r "$root/rtl" "$folder/rtl"
sed -i -E "s/^(\s*parameter\s+(integer\s+)?QUEUE_DEPTH\s*=\s*)[0-9]+/\1$depth/" "$folder/rtl/lbs_tile.v"
if [ "$(grep -c -E "^\s*parameter\s+(integer\s+)?QUEUE_DEPTH\s*=\s*$depth\b" "$folder/rtl/lbs_tile.v")" -ne 1 ]; then
  echo "QUEUE_DEPTH default not found in lbs_tile.v"
  echo "0 passed, 1 failed"
  exit 1
fi

cd "$root"
verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
  --timescale 1ns/1ps --x-initial unique --x-assign unique \
  --top-module lbs_tb -j 4 --Mdir "$folder/obj" -o bench \
  tb/lbs_tb_pkg.sv tb/lbs_axil_master.sv tb/lbs_tap_driver.sv tb/lbs_tb.sv \
  "$folder"/rtl/*.v models/*.v > "$folder/build.log" 2>&1
if [ $? -ne 0 ]; then
  grep -m 5 "%Error" "$folder/build.log"
  echo "0 passed, 1 failed"
  exit 1
fi

log=$folder/run.broadcast.log
timeout 600 "$folder/obj/bench" +verilator+seed+1 +test=broadcast +period_ns=1 > "$log" 2>&1
code=$?
verdict=$(grep -v -E '^(FIGURE |- )' "$log" | sed '/^\s*$/d' | tail -1)
if [ $code -eq 0 ] && [ "$verdict" = "BENCH PASS" ] && ! grep -q -E 'BENCH FAIL|%Error|%Fatal' "$log"; then
  echo "QUEUE_DEPTH $depth broadcast PASS"
  echo "1 passed, 0 failed"
else
  echo "QUEUE_DEPTH $depth broadcast FAIL: $(grep -m 1 -E 'BENCH FAIL|%Error|%Fatal' "$log")"
  echo "0 passed, 1 failed"
  exit 1
fi
