#!/bin/bash
# ============================================================================
# run.sh
# Switching activity of the IR loads from netlist simulation
# ============================================================================

set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
here=$root/tests/activity
build=${ACTIVITY_BUILD:-$root/build/activity}
tile_netlist=${TILE_NETLIST:-$root/build/lbs_tile/final.v}
top_netlist=${TOP_NETLIST:-$root/build/lbs_top/final.v}
loads=${ACTIVITY_LOADS:-broadcast bist}
plusargs=${ACTIVITY_PLUSARGS:-}
scopes=${ACTIVITY_SCOPES:-lbs_tb.dut,lbs_tb.dut.u_tile0}
threads=4
run_timeout=1800

fail() {
  echo "activity: FAIL, $1"
  exit 1
}

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

command -v verilator > /dev/null || fail "no verilator on the path"
[ -f "$tile_netlist" ] || fail "no tile netlist $tile_netlist"
[ -f "$top_netlist" ] || fail "no top netlist $top_netlist"
grep -q '^module lbs_tile\b' "$tile_netlist" || fail "$tile_netlist defines no module lbs_tile"
grep -q '^module lbs_top\b' "$top_netlist" || fail "$top_netlist defines no module lbs_top"
grep -q '^module lbs_tile\b' "$top_netlist" && fail "$top_netlist holds its own lbs_tile, expected a black box"
[ "$(grep -c '^ *lbs_tile ' "$top_netlist")" -eq 4 ] || fail "$top_netlist does not instantiate lbs_tile four times"
for macro in fakeram7_64x256 fakeregfile_128x64 fakeram7_256x32; do
  grep -q "^module $macro\b" "$tile_netlist" "$top_netlist" && fail "a netlist defines the macro $macro"
done
grep -q ' u_tile0 ' "$top_netlist" || fail "$top_netlist has no instance u_tile0"

# Broadcast opens after 32 cycles in which every egress port moved a beat,
# BIST 256 cycles after the ingress ports dropped tready for the run
settle_broadcast=${ACTIVITY_SETTLE_BROADCAST:-32}
cycles_broadcast=${ACTIVITY_CYCLES_BROADCAST:-256}
settle_bist=${ACTIVITY_SETTLE_BIST:-256}
cycles_bist=${ACTIVITY_CYCLES_BIST:-512}

[ -n "$loads" ] || fail "no loads"
for load in $loads; do
  case $load in
    broadcast|bist) ;;
    *) fail "unknown load $load" ;;
  esac
  for setting in settle_$load cycles_$load; do
    [[ ${!setting} =~ ^[1-9][0-9]*$ ]] || fail "$setting is '${!setting}', not a cycle count"
  done
done

tile_netlist=$(cd "$(dirname "$tile_netlist")" && pwd)/$(basename "$tile_netlist")
top_netlist=$(cd "$(dirname "$top_netlist")" && pwd)/$(basename "$top_netlist")
mkdir -p "$build/runs"

# ----------------------------------------------------------------------------
# Build
# ----------------------------------------------------------------------------

"$root/tests/netlist_cells.sh" "$build/cells" || fail "cell models"
cell_files=$(cat "$build/cells/files.txt")

sources="$here/activity.vlt $root/tb/lbs_tb_pkg.sv $root/tb/lbs_axil_master.sv $root/tb/lbs_tap_driver.sv $root/tb/lbs_tb.sv
         $top_netlist $tile_netlist $cell_files $(ls "$root"/models/*.v)
         $here/activity_window.sv $here/activity_main.cpp"

# Tracing reaches the pins of the tile's cells, four levels down, and the
# cell models hide their own wires. Names that start with an underscore are
# kept, because most of the netlist's cells and nets have them. The other
# three tiles are left out of the trace in activity.vlt.
command="verilator --cc --exe --build --timing --trace --trace-underscore --trace-depth 4
         -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT --timescale 1ns/1ps --top-module lbs_tb
         -j $threads -Mdir $build/obj -o bench"
stamp=$( (echo "$command"; sha256sum $sources) | sha256sum | cut -d' ' -f1)
if [ -x "$build/obj/bench" ] && [ "$(cat "$build/build.stamp" 2> /dev/null)" = "$stamp" ]; then
  echo "activity: simulator up to date"
else
  rm -f "$build/build.stamp" "$build/obj/bench"
  echo "activity: building the simulator"
  start=$(date +%s)
  if ! $command $sources > "$build/build.log" 2>&1; then
    grep -E '^%Error' "$build/build.log" | head -10
    fail "simulator build, see $build/build.log"
  fi
  echo "$stamp" > "$build/build.stamp"
  echo "activity: built in $(( $(date +%s) - start )) s"
fi

# ----------------------------------------------------------------------------
# Loads
# ----------------------------------------------------------------------------

run_load() {
  local load=$1
  local settle_name=settle_$load
  local cycles_name=cycles_$load
  local log=$build/runs/$load.log
  local part=$build/runs/$load.vcd
  rm -f "$part" "$part.figures" "$build/$load.vcd" "$build/runs/$load.result"
  local start
  start=$(date +%s)
  timeout $run_timeout "$build/obj/bench" +test=$load +period_ns=1 +activity_load=$load \
    +activity_settle=${!settle_name} +activity_cycles=${!cycles_name} \
    +activity_vcd="$part" +activity_scopes=$scopes $plusargs > "$log" 2>&1
  local status=$?
  local seconds=$(( $(date +%s) - start ))
  local verdict=PASS
  if [ $status -eq 124 ]; then
    verdict="FAIL (time-out after $run_timeout s)"
  elif [ $status -ne 0 ]; then
    verdict="FAIL (simulator exit $status)"
  elif grep -q -E 'BENCH FAIL|%Error|%Fatal' "$log"; then
    verdict="FAIL ($(grep -m1 -E 'BENCH FAIL|%Error|%Fatal' "$log"))"
  elif ! grep -qx 'BENCH PASS' "$log"; then
    verdict="FAIL (no bench verdict)"
  elif grep -q '^ACTIVITY FAIL' "$log"; then
    verdict="FAIL ($(grep -m1 '^ACTIVITY FAIL' "$log" | cut -c15-))"
  elif ! grep -qx 'ACTIVITY PASS' "$log"; then
    verdict="FAIL (no window verdict)"
  elif ! grep -qx 'ACTIVITY 1 dump windows.*' "$log"; then
    verdict="FAIL (the dump was not opened exactly once)"
  else
    verdict=$(check_dump "$part" "${!cycles_name}")
  fi
  local window
  window=$(grep -m1 '^ACTIVITY window opened' "$log" | sed 's/^ACTIVITY window //')
  [ "$verdict" = PASS ] && mv "$part" "$build/$load.vcd"
  printf '%-4s  %-9s %5s s  %s\n' "${verdict%% *}" "$load" "$seconds" \
    "$([ "$verdict" = PASS ] && echo "$window, $(du -h "$build/$load.vcd" | cut -f1)" || echo "${verdict#FAIL }")" \
    > "$build/runs/$load.result"
}

# A dump holds the pins of both scopes, value changes, and ends one window
# after its start (times count from the opening, in ps at 1 ns a cycle)
check_dump() {
  local vcd=$1
  local cycles=$2
  [ -s "$vcd" ] || { echo "FAIL (no dump $vcd)"; return; }
  local pins
  pins=$(awk '/^\$enddefinitions/ { ended = 1; exit }
    /\$scope/ { depth++; path[depth] = $3 }
    /\$upscope/ { depth-- }
    /\$var/ && path[1] == "lbs_tb" && path[2] == "dut" {
      if (depth == 3 && path[3] !~ /^u_tile[0-3]$/) top++
      if (depth == 4 && path[3] == "u_tile0") tile++
    }
    END { print (ended ? "" : "unended ") top + 0, tile + 0 }' "$vcd")
  [[ $pins != unended* ]] || { echo "FAIL (dump has no header end)"; return; }
  local top_pins=${pins% *}
  local tile_pins=${pins#* }
  [ "$top_pins" -gt 0 ] || { echo "FAIL (no cell pins under lbs_tb.dut)"; return; }
  [ "$tile_pins" -gt 0 ] || { echo "FAIL (no cell pins under lbs_tb.dut.u_tile0)"; return; }
  local changes
  local last
  changes=$(sed '1,/^\$enddefinitions/d' "$vcd" | grep -c -v -E '^(#|\$|$)')
  last=$(grep '^#' "$vcd" | tail -1 | tr -d '#')
  [ "$changes" -gt 0 ] || { echo "FAIL (dump has no value changes)"; return; }
  [ "${last:-0}" -ge $(( cycles * 1000 )) ] || { echo "FAIL (dump ends at ${last:-0} ps, short of $cycles cycles)"; return; }
  echo "$top_pins top and $tile_pins tile pins, $changes changes, $last ps" > "$vcd.figures"
  echo PASS
}

for load in $loads; do
  run_load "$load" &
done
wait

# ----------------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------------

failed=0
for load in $loads; do
  if [ -f "$build/runs/$load.result" ]; then
    line=$(cat "$build/runs/$load.result")
  else
    line=$(printf '%-4s  %-9s no result' FAIL "$load")
  fi
  echo "$line"
  if [[ $line == PASS* ]]; then
    cat "$build/runs/$load.vcd.figures" 2> /dev/null | sed 's/^/      /'
  else
    failed=$((failed + 1))
  fi
done

echo "activity: tile netlist $tile_netlist"
echo "activity: top netlist $top_netlist"
if [ $failed -gt 0 ]; then
  echo "activity: FAIL"
  exit 1
fi
echo "activity: PASS"
