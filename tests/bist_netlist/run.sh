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
cell_dir=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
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

kit_files=""
for group in AO INVBUF OA SEQ SIMPLE; do
  file=$(ls "$cell_dir"/asap7sc7p5t_${group}_RVT_*.v 2> /dev/null | head -1)
  [ -n "$file" ] || fail "no $group cell models in $cell_dir"
  kit_files="$kit_files $file"
done
[ -f "$cell_dir/empty.v" ] || fail "no physical-only cell models in $cell_dir"
primitives=$root/tests/bist_netlist/cell_primitives.v

# The kit's table primitives race in Verilator, so they are removed and their
# unnamed instances are named, to be bound to the clocked modules of
# cell_primitives.v. The kit ships RVT models only. The LVT and SLVT cells
# have the same function and get renamed copies. The empty modules of the
# taps, fillers and decaps let a placed netlist be read as well.
for file in $kit_files; do
  sed '/^primitive /,/^endprimitive/d' "$file" |
    awk '/^[ \t]*altos_[a-z0-9_]+[ \t]*\(/ { count++; sub(/altos_[a-z0-9_]+/, "& u_primitive_" count) } { print }'
done > "$build/cells/asap7_R.v"
cat "$cell_dir/empty.v" >> "$build/cells/asap7_R.v"
for flavour in L SL; do
  sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$flavour/g" "$build/cells/asap7_R.v" > "$build/cells/asap7_$flavour.v"
done
cell_files="$build/cells/asap7_R.v $build/cells/asap7_L.v $build/cells/asap7_SL.v $primitives"

# Every sequential cell of the kit, driven alike through both sets of
# models: the kit's own in Icarus and the replaced ones in Verilator. Inputs
# change in the middle of each clock phase, where neither simulator has a
# race, and the outputs are compared before and after each change once the
# first cycles have set every cell.
seq_file=$(ls "$cell_dir"/asap7sc7p5t_SEQ_RVT_*.v | head -1)
check=$build/cells/check
mkdir -p "$check"
names=$(grep -o '^module [A-Za-z0-9]*_ASAP7_75t_R (' "$seq_file" | cut -d' ' -f2)
{
  echo '`timescale 1ns / 1ps'
  echo 'module cell_check;'
  echo '  reg        clk = 1'"'"'b0;'
  echo '  reg [15:0] random = 16'"'"'hACE1;'
  echo '  always #1 clk = ~clk;'
  grep -o '^module [A-Za-z0-9]*_ASAP7_75t_R ([^)]*)' "$seq_file" | tr -d '(),' |
    while read -r keyword cell output inputs; do
      connections=".$output(${cell}_out)"
      for pin in $inputs; do
        case $pin in
          CLK)    connections="$connections, .CLK(clk)" ;;
          D)      connections="$connections, .D(random[0])" ;;
          SE)     connections="$connections, .SE(random[1])" ;;
          SI)     connections="$connections, .SI(random[2])" ;;
          ENA)    connections="$connections, .ENA(random[3])" ;;
          RESETN) connections="$connections, .RESETN(random[4] | random[5])" ;;
          SETN)   connections="$connections, .SETN(random[6] | random[7])" ;;
          *)      echo "  unknown_pin_$pin;" ;;
        esac
      done
      echo "  wire ${cell}_out;"
      echo "  $cell u_$cell ($connections);"
    done
  echo "  wire [$(echo $names | wc -w)-1:0] outputs = {$(echo $names | sed 's/ /_out, /g; s/$/_out/')};"
  echo '  always @(posedge clk or negedge clk) begin'
  echo '    #0.25;'
  echo '    if ($time > 40) $display("%b", outputs);'
  echo '    #0.25;'
  echo '    random <= {random[14:0], random[15] ^ random[13] ^ random[12] ^ random[10]};'
  echo '    #0.25;'
  echo '    if ($time > 40) $display("%b", outputs);'
  echo '  end'
  echo '  initial #600 $finish;'
  echo 'endmodule'
} > "$check/cell_check.v"
command -v iverilog > /dev/null || fail "no iverilog on the path, for the cell model check"
iverilog -g2012 -o "$check/kit.vvp" -s cell_check "$check/cell_check.v" $kit_files > "$check/kit.log" 2>&1 ||
  fail "cell model check, Icarus build, see $check/kit.log"
vvp -n "$check/kit.vvp" 2>&1 | grep -E '^[01xz]+$' > "$check/kit.txt"
verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style --top-module cell_check -Mdir "$check/obj" -o check \
  "$check/cell_check.v" $cell_files > "$check/replaced.log" 2>&1 ||
  fail "cell model check, Verilator build, see $check/replaced.log"
"$check/obj/check" 2>&1 | grep -E '^[01xz]+$' > "$check/replaced.txt"
cells=$(grep -c '^module [A-Za-z0-9]*_ASAP7_75t_R (' "$seq_file")
samples=$(wc -l < "$check/kit.txt")
[ "$samples" -ge 1000 ] || fail "cell model check gave only $samples samples"
echo $names | tr ' ' '\n' > "$check/order.txt"
if ! diff -q "$check/kit.txt" "$check/replaced.txt" > /dev/null; then
  diff "$check/kit.txt" "$check/replaced.txt" | head -5
  fail "the replaced sequential cell models differ from the kit's, see $check"
fi
echo "bist-netlist: $cells sequential cell models agree with the kit's over $samples samples"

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
