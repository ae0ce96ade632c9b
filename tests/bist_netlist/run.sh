#!/bin/bash
# ============================================================================
# run.sh
# Netlist BIST simulation through the TAP
# ============================================================================

set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BIST_NETLIST_BUILD:-$root/build/bistnet}
tile_netlist=${TILE_NETLIST:-$root/build/lbs_tile/synth.v}
top_netlist=${TOP_NETLIST:-$root/build/lbs_top/synth.v}
cases=${BIST_NETLIST_CASES:-$root/tests/bist_netlist/cases.txt}
jobs=2
case_timeout=1800

fail() {
  echo "bist-netlist: FAIL, $1"
  exit 1
}

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

command -v verilator > /dev/null || fail "no verilator on the path"
[ -f "$tile_netlist" ] || fail "no tile netlist $tile_netlist"
[ -f "$top_netlist" ] || fail "no top netlist $top_netlist"
[ -f "$cases" ] || fail "no case list $cases"
grep -q '^module lbs_tile\b' "$tile_netlist" || fail "$tile_netlist defines no module lbs_tile"
grep -q '^module lbs_top\b' "$top_netlist" || fail "$top_netlist defines no module lbs_top"
grep -q '^module lbs_tile\b' "$top_netlist" && fail "$top_netlist holds its own lbs_tile, expected a black box"
[ "$(grep -c '^ *lbs_tile ' "$top_netlist")" -eq 4 ] || fail "$top_netlist does not instantiate lbs_tile four times"
for macro in fakeram7_64x256 fakeregfile_128x64 fakeram7_256x32; do
  grep -q "^module $macro\b" "$tile_netlist" "$top_netlist" && fail "a netlist defines the macro $macro"
done

tile_netlist=$(cd "$(dirname "$tile_netlist")" && pwd)/$(basename "$tile_netlist")
top_netlist=$(cd "$(dirname "$top_netlist")" && pwd)/$(basename "$top_netlist")
mkdir -p "$build/cells" "$build/cases"

# ----------------------------------------------------------------------------
# Cell models
# ----------------------------------------------------------------------------

"$root/tests/netlist_cells.sh" "$build/cells" || fail "cell models"
cell_files=$(cat "$build/cells/files.txt")

sources="$root/tests/bist_netlist/tb_bist_netlist.sv $top_netlist $tile_netlist $cell_files
         $(ls "$root"/tests/cases/bist_faults/*.v)"

# The flow's stamps tell whether a netlist still matches the checkout's RTL
source_note() {
  local folder
  local changed
  folder=$(dirname "$1")
  if [ ! -f "$folder/elab.stamp" ] || [ ! -f "$folder/synth.stamp" ] || [ ! -f "$folder/canonical.rtlil" ]; then
    echo "source unknown, no flow stamps beside it"
    return
  fi
  if ! grep -q "^$(sha256sum "$folder/canonical.rtlil" | cut -d' ' -f1) " "$folder/synth.stamp"; then
    echo "synthesized from an older elaboration"
    return
  fi
  changed=$(grep -E '^[0-9a-f]{64}  /' "$folder/elab.stamp" | sha256sum -c --quiet 2>&1 | grep -c ': FAILED')
  if [ "$changed" -gt 0 ]; then
    echo "built from RTL that differs from the checkout in $changed files"
  else
    echo "built from the RTL in the checkout"
  fi
}

# ----------------------------------------------------------------------------
# Build
# ----------------------------------------------------------------------------

# The simulator is rebuilt only when a source file or the command changes
command="verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style --top-module tb_bist_netlist
         -Mdir $build/obj -o tb"
stamp=$( (echo "$command"; sha256sum $sources) | sha256sum | cut -d' ' -f1)
if [ -x "$build/obj/tb" ] && [ "$(cat "$build/build.stamp" 2> /dev/null)" = "$stamp" ]; then
  echo "bist-netlist: simulator up to date"
else
  rm -f "$build/build.stamp" "$build/obj/tb"
  echo "bist-netlist: building the simulator"
  start=$(date +%s)
  if ! $command $sources > "$build/build.log" 2>&1; then
    grep -E '^%Error' "$build/build.log" | head -10
    fail "simulator build, see $build/build.log"
  fi
  echo "$stamp" > "$build/build.stamp"
  echo "bist-netlist: built in $(( $(date +%s) - start )) s"
fi

# ----------------------------------------------------------------------------
# Cases
# ----------------------------------------------------------------------------

run_case() {
  local name=$1
  local expect=$2
  local macro=$3
  local address=$4
  shift 4
  local log=$build/cases/$name.log
  local arguments="+case=$name +expect=$expect"
  [ "$macro" != - ] && arguments="$arguments +expect_macro=$macro"
  [ "$address" != - ] && arguments="$arguments +expect_address=$address"
  rm -f "$build/cases/$name.result"
  local start
  start=$(date +%s)
  timeout $case_timeout "$build/obj/tb" $arguments "$@" > "$log" 2>&1
  local status=$?
  local seconds=$(( $(date +%s) - start ))
  local placed
  local references
  local errors
  placed=$(grep -c '^FAULT placed' "$log")
  references=$(grep -c '^FAULT reference' "$log")
  errors=$(grep -c '^ERROR' "$log")
  local wanted=1
  [ "$expect" = pass ] && wanted=0
  local verdict
  if [ $status -eq 124 ]; then
    verdict="FAIL (time-out after $case_timeout s)"
  elif [ $status -ne 0 ]; then
    verdict="FAIL (simulator exit $status)"
  elif [ "$errors" -gt 0 ]; then
    verdict="FAIL ($(grep -m1 '^ERROR' "$log" | cut -c7-))"
  elif [ "$placed" -ne $wanted ] || [ "$references" -ne $wanted ]; then
    verdict="FAIL (fault placed in $placed macros and $references references, expected $wanted)"
  elif [ "$(tail -n 20 "$log" | grep -cx 'PASS')" -ne 1 ]; then
    verdict="FAIL (no verdict)"
  else
    verdict="PASS"
  fi
  local outcome
  case $expect in
    fail)   outcome="macro $macro at address $address" ;;
    escape) outcome="escape in macro $macro" ;;
    *)      outcome="all 30 macros pass" ;;
  esac
  printf '%-4s  %-34s %-28s %4s s  %s\n' "${verdict%% *}" "$name" "$outcome" "$seconds" \
    "$([ "$verdict" = PASS ] || echo "${verdict#FAIL }")" > "$build/cases/$name.result"
}

names=()
while read -r name expect macro address arguments; do
  case "$name" in ''|\#*) continue ;; esac
  if [ -z "$address" ]; then
    fail "case $name has fewer than four columns"
  fi
  for known in "${names[@]}"; do
    [ "$known" = "$name" ] && fail "case $name is listed twice"
  done
  names+=("$name")
  while [ "$(jobs -rp | wc -l)" -ge $jobs ]; do
    wait -n
  done
  run_case "$name" "$expect" "$macro" "$address" $arguments &
done < "$cases"
wait

[ ${#names[@]} -gt 0 ] || fail "no cases in $cases"

# ----------------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------------

passed=0
failed=0
escapes=()
for name in "${names[@]}"; do
  if [ -f "$build/cases/$name.result" ]; then
    line=$(cat "$build/cases/$name.result")
  else
    line=$(printf '%-4s  %-34s no result' FAIL "$name")
  fi
  echo "$line"
  if [[ $line == PASS* ]]; then
    passed=$((passed + 1))
    [[ $line == *"escape in"* ]] && escapes+=("$name")
  else
    failed=$((failed + 1))
  fi
done

lengths=$(for name in "${names[@]}"; do
  grep -h -o 'run length [0-9]*' "$build/cases/$name.log" 2> /dev/null | cut -d' ' -f3
done | sort -n | uniq | tr '\n' ' ')
echo "bist-netlist: tile netlist $tile_netlist, $(source_note "$tile_netlist")"
echo "bist-netlist: top netlist $top_netlist, $(source_note "$top_netlist")"
echo "bist-netlist: run length in core cycles: ${lengths:-none measured}"
if [ ${#escapes[@]} -gt 0 ]; then
  echo "bist-netlist: known escapes confirmed: ${escapes[*]}"
fi
echo "bist-netlist: ${#names[@]} cases, $passed passed, $failed failed"
if [ $failed -gt 0 ]; then
  echo "bist-netlist: FAIL"
  exit 1
fi
echo "bist-netlist: PASS"
