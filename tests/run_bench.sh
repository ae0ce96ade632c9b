#!/bin/bash
# ============================================================================
# run_bench.sh
# Builds the top-level testbench and runs every test
# ============================================================================

set -u

root=$(cd "$(dirname "$0")/.." && pwd)
build=$root/build/bench
threads=${THREADS:-4}
runs=(
  "+test=workload"
  "+test=broadcast"
  "+test=broadcast +seed=2"
  "+test=axil"
  "+test=bist"
  "+test=bist_fault +mem_faults=0:0:0:1,3:46:255:0,6:0:0:1,6:100:0:1,13:91:63:0,19:17:128:1,20:36:1:1,22:63:100:0,28:54:31:1,28:0:0:0,28:1:0:0,29:201:17:0"
  "+test=resets"
  "+test=resets +seed=2"
  "+test=random +seed=1"
  "+test=random +seed=2"
  "+test=backpressure"
  "+test=bist_early_start"
)

# ----------------------------------------------------------------------------
# Build
# ----------------------------------------------------------------------------

rtl=${RTL_DIR:-$root/rtl}
mkdir -p "$build"
cd "$root"
verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
  --timescale 1ns/1ps --x-initial unique --x-assign unique \
  --top-module lbs_tb -j "$threads" --Mdir "$build/obj" -o bench \
  tb/lbs_tb_pkg.sv tb/lbs_axil_master.sv tb/lbs_tap_driver.sv tb/lbs_tb.sv \
  "$rtl"/*.v models/*.v > "$build/build.log" 2>&1
if [ $? -ne 0 ]; then
  grep -m 5 "%Error" "$build/build.log"
  echo "0 passed, ${#runs[@]} failed (the bench does not build, see $build/build.log)"
  exit 1
fi

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------

passed=0
failed=0
total_seconds=0
for args in "${runs[@]}"; do
  name=$(echo "$args" | sed 's/+//g; s/ /,/g')
  log=$build/run.$name.log
  timeout 600 "$build/obj/bench" +verilator+seed+1 $args +period_ns=1 > "$log" 2>&1
  code=$?
  verdict=$(grep -v -E '^(FIGURE |- )' "$log" | sed '/^\s*$/d' | tail -1)
  seconds=$(sed -n 's/^- Verilator: cpu \([0-9.]*\) s.*/\1/p' "$log" | tail -1)
  seconds=${seconds:-0}
  total_seconds=$(echo "$total_seconds + $seconds" | bc)
  figures=$(sed -n 's/^FIGURE \(egress_cycles_per_cell\|bist_cycles\|cycles\) /\1=/p' "$log" | tr '\n' ' ')
  if [ $code -eq 0 ] && [ "$verdict" = "BENCH PASS" ] && ! grep -q -E 'BENCH FAIL|%Error|%Fatal' "$log"; then
    passed=$((passed + 1))
    printf '%-24s PASS %6.2f s  %s\n' "$name" "$seconds" "$figures"
  else
    failed=$((failed + 1))
    reason=$(grep -m 1 -E 'BENCH FAIL|%Error|%Fatal' "$log")
    printf '%-24s FAIL %6.2f s  %s\n' "$name" "$seconds" "${reason:-$verdict}"
  fi
done

echo "total run time ${total_seconds} s"
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
