#!/bin/bash
# ============================================================================
# shift_sim.sh
# Scan shift simulation of the stitched netlists
# ============================================================================

set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
here=$root/tests/scan
build=${SCAN_SIM_BUILD:-$root/build/scan_sim}
runs=${SCAN_SIM_RUNS:-tile top}
tile_netlist=${SCAN_TILE_NETLIST:-$root/build/lbs_tile/scan.v}
tile_handoff=${SCAN_TILE_HANDOFF:-$root/build/lbs_tile/scan_handoff.json}
top_netlist=${SCAN_TOP_NETLIST:-$root/build/lbs_top/scan.v}
top_handoff=${SCAN_TOP_HANDOFF:-$root/build/lbs_top/scan_handoff.json}
cell_dir=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
lib_dir=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/lib/NLDM

# ----------------------------------------------------------------------------
# Cell models
# ----------------------------------------------------------------------------

# Cell functions come from the kit's Liberty files, written out as Verilog
# by yosys. Their flops are nonblocking always blocks, so a zero-delay shift
# has no race between flops behind a clock gate or the clock mux and those
# ahead of it, which the kit's Verilog flops leave to the order of events.
# The clock gate is a Liberty statetable, which yosys cannot read, so it
# comes from the kit's Verilog, renamed for each Vt.
mkdir -p "$build/cells"
liberty_files=$(ls "$lib_dir"/asap7sc7p5t_{AO,INVBUF,OA,SIMPLE,SEQ}_{LVT,RVT,SLVT}_TT_*.lib* 2> /dev/null)
seq_model=$(ls "$cell_dir"/asap7sc7p5t_SEQ_RVT_*.v 2> /dev/null | head -1)
if [ "$(echo "$liberty_files" | wc -w)" -ne 15 ] || [ -z "$seq_model" ]; then
  echo "shift_sim: FAIL, kit Liberty or Verilog files missing in $lib_dir and $cell_dir"
  exit 1
fi

reads=""
for file in $liberty_files; do
  reads="$reads read_liberty -ignore_miss_func $file;"
done
if ! yosys -q -p "$reads opt_clean; write_verilog -noattr $build/cells/asap7_cells.v" \
     > "$build/cells/yosys.log" 2>&1; then
  echo "shift_sim: FAIL, yosys could not write the cell models (see $build/cells/yosys.log)"
  exit 1
fi

if ! python3 - "$seq_model" "$build/cells/asap7_clock_gates.v" << 'EOF'
import re
import sys

text = open(sys.argv[1], encoding="utf-8").read()
latch = re.search(r"primitive altos_latch \(.*?endprimitive", text, re.S)
gates = re.findall(r"module ICG\w+ \(.*?endmodule", text, re.S)
if not latch or not gates:
    sys.exit("no clock gate models found")
parts = ["`timescale 1ns/10ps", latch.group(0)]
for flavour in ("R", "L", "SL"):
    parts += [gate.replace("_ASAP7_75t_R", "_ASAP7_75t_" + flavour) for gate in gates]
open(sys.argv[2], "w", encoding="utf-8").write("\n\n".join(parts) + "\n")
EOF
then
  echo "shift_sim: FAIL, no clock gate models in $seq_model"
  exit 1
fi
cell_files="$build/cells/asap7_cells.v $build/cells/asap7_clock_gates.v"
model_files=$(ls "$root"/models/*.v)

# ----------------------------------------------------------------------------
# One level
# ----------------------------------------------------------------------------

run_level() {
  local name=$1
  shift
  local out=$build/$name
  mkdir -p "$out"
  rm -f "$out/sim.vvp" "$out/sim.log" "$out/chains.vh" "$out/result"
  run_simulation "$name" "$@" > "$out/result"
}

run_simulation() {
  local name=$1
  local handoff=$2
  local level=$3
  shift 3
  local out=$build/$name

  for file in "$handoff" "$@"; do
    if [ ! -f "$file" ]; then
      echo "FAIL (no input $file)"
      return
    fi
  done
  if ! python3 "$here/shift_sim_header.py" "$handoff" "$level" "shift_sim_$name.u_$name" \
       "$out/chains.vh" 2> "$out/header.log"; then
    echo "FAIL (hand-off file $handoff cannot be read, see $out/header.log)"
    return
  fi

  local start=$SECONDS
  timeout 1200 iverilog -g2012 -I "$out" -o "$out/sim.vvp" -s "shift_sim_$name" \
    "$here/shift_sim_$name.v" "$here/shift_sim_check.v" "$@" $cell_files $model_files \
    > "$out/compile.log" 2>&1
  local status=$?
  if [ $status -ne 0 ]; then
    head -5 "$out/compile.log" >&2
    echo "FAIL (compile, exit $status, see $out/compile.log)"
    return
  fi

  timeout 1800 vvp -n "$out/sim.vvp" > "$out/sim.log" 2>&1
  status=$?
  local seconds=$((SECONDS - start))
  if [ $status -ne 0 ]; then
    echo "FAIL (simulation, exit $status, see $out/sim.log)"
  elif grep -qx 'SHIFT PASS' "$out/sim.log"; then
    echo "PASS ($(grep -E '^[0-9]+ chains' "$out/sim.log"), ${seconds} s)"
  elif grep -qx 'SHIFT FAIL' "$out/sim.log"; then
    echo "FAIL ($(grep -E '^[0-9]+ chains' "$out/sim.log"), see $out/sim.log)"
  else
    echo "FAIL (no verdict, see $out/sim.log)"
  fi
}

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------

# Both levels run at once, one thread each
for name in $runs; do
  case $name in
    tile)
      run_level tile "$tile_handoff" lbs_tile "$tile_netlist" &
      ;;
    top)
      run_level top "$top_handoff" lbs_top "$top_netlist" "$tile_netlist" &
      ;;
    *)
      mkdir -p "$build/$name"
      echo "FAIL (unknown run)" > "$build/$name/result"
      ;;
  esac
done
wait

# ----------------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------------

failed=0
for name in $runs; do
  result=$(cat "$build/$name/result" 2> /dev/null)
  result=${result:-FAIL (no result)}
  grep -E '^FAIL' "$build/$name/sim.log" 2> /dev/null | head -10 | sed 's/^/  /'
  printf "%-6s %s\n" "$name" "$result"
  [[ $result == PASS* ]] || failed=1
done

exit $failed
