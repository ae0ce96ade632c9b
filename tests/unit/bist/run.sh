#!/usr/bin/env bash
# ============================================================================
# run.sh
# March engine unit test with good and faulty models
# ============================================================================

set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
out=$root/build/bist/unit
mkdir -p "$out"
cd "$root"

# Lint
for module in lbs_march_engine lbs_tile_bist lbs_sram_64x256 lbs_sram_256x32 lbs_regfile_128x64; do
  verilator --lint-only -Wall --top-module $module rtl/lbs_*.v models/*.v
done

# Good models, four-state
rtl="rtl/lbs_march_engine.v rtl/lbs_sram_64x256.v rtl/lbs_sram_256x32.v rtl/lbs_regfile_128x64.v"
iverilog -g2012 -o "$out/good.vvp" tests/unit/bist/tb_march.v $rtl models/*.v
vvp -n "$out/good.vvp" > "$out/good.log"
grep -E '^(cycles|ram256|regfile|ram32)' "$out/good.log"
if ! grep -qx PASS "$out/good.log"; then
  cat "$out/good.log"
  echo "FAIL good models"
  exit 1
fi

# Faulty models, one run per case
verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style --top-module tb_march \
  -Mdir "$out/faulty" -o tb tests/unit/bist/tb_march.v $rtl tests/cases/bist/*.v > "$out/build.log" 2>&1

failures=0
count=0
while read -r target expect address arguments; do
  case "$target" in ''|\#*) continue ;; esac
  count=$((count + 1))
  log="$out/case_$count.log"
  "$out/faulty/tb" +fault_target="$target" +target="$target" \
    +expect_fail="$expect" +expect_addr="$address" $arguments > "$log" || true
  result=$(grep -E '^(PASS|FAIL)' "$log" || echo "NO RESULT")
  line=$(grep -E "^$target:" "$log" || true)
  printf '%-4s %-8s %-70s %-5s %s\n' "$count" "$target" "$arguments" "$result" "${line#*: }"
  if [ "$result" != PASS ]; then
    grep ERROR "$log" || true
    failures=$((failures + 1))
  fi
done < tests/unit/bist/cases.txt

echo "$count fault cases, $failures failed"
[ "$failures" -eq 0 ]
