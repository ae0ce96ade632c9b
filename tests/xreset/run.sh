#!/bin/bash
# ============================================================================
# run.sh
# Four-state reset check of the tile and top
# ============================================================================

set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
build=$root/build/xreset
rtl=${XRESET_RTL:-$root/rtl}
runs=${XRESET_RUNS:-tile_netlist tile_rtl top_rtl top_netlist}
tile_netlist=${XRESET_TILE_NETLIST:-$root/build/lbs_tile/synth.v}
top_netlist=${XRESET_TOP_NETLIST:-$root/build/lbs_top/synth.v}
cell_dir=${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7/verilog/stdcell
jobs=2

# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

mkdir -p "$build"

if [ ! -d "$rtl" ] || ! ls "$rtl"/*.v > /dev/null 2>&1; then
  echo "xreset: FAIL, no RTL in $rtl"
  exit 1
fi
rtl=$(cd "$rtl" && pwd)
rtl_files=$(ls "$rtl"/*.v)
model_files=$(ls "$root"/models/*.v)

# The kit ships Verilog for the RVT cells only. The netlists also use the LVT
# and SLVT flavours, whose function is the same, so renamed copies of the RVT
# models are written under the build folder at run time.
cell_groups="AO INVBUF OA SEQ SIMPLE"
rvt_files=""
for group in $cell_groups; do
  file=$(ls "$cell_dir"/asap7sc7p5t_${group}_RVT_*.v 2> /dev/null | head -1)
  if [ -z "$file" ]; then
    echo "xreset: FAIL, no $group cell models in $cell_dir"
    exit 1
  fi
  rvt_files="$rvt_files $file"
done

mkdir -p "$build/cells"
for flavour in L SL; do
  cat $rvt_files | sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$flavour/g" > "$build/cells/asap7_$flavour.v"
done
cell_files="$rvt_files $build/cells/asap7_L.v $build/cells/asap7_SL.v"

# The flow's elaboration stamp lists the hash of every RTL file that went
# into a netlist
stale_note() {
  local stamp=$root/build/$1/elab.stamp
  local changed
  if [ ! -f "$stamp" ]; then
    echo "source unknown, no elaboration stamp"
    return
  fi
  changed=$(grep -E '^[0-9a-f]{64}  /' "$stamp" | sha256sum -c --quiet 2>&1 | grep -c ': FAILED')
  if [ "$changed" -gt 0 ]; then
    echo "built from RTL that differs from the checkout in $changed files"
  else
    echo "built from the RTL in the checkout"
  fi
}

# ----------------------------------------------------------------------------
# One run
# ----------------------------------------------------------------------------

run_level() {
  local name=$1
  local bench=$2
  shift 2
  local out=$build/$name
  mkdir -p "$out"
  rm -f "$out/result" "$out/sim.vvp" "$out/sim.log"

  # Icarus ignores specify blocks and reports "sorry" for the kit's ifnone
  # edge paths. Those lines are dropped from the summary only.
  timeout 900 iverilog -g2012 -o "$out/sim.vvp" -s "$bench" \
    "$root/tests/xreset/$bench.v" "$@" > "$out/compile.log" 2>&1
  local status=$?
  if [ $status -ne 0 ]; then
    grep -v 'sorry: ifnone' "$out/compile.log" | head -5
    echo "FAIL (compile, exit $status, see $out/compile.log)" > "$out/result"
    return
  fi

  timeout 1800 vvp -n "$out/sim.vvp" > "$out/sim.log" 2>&1
  status=$?
  local failures
  local errors
  failures=$(grep -c '^FAIL' "$out/sim.log")
  errors=$(grep -c '^ERROR' "$out/sim.log")
  if [ $status -ne 0 ]; then
    echo "FAIL (simulation, exit $status, see $out/sim.log)" > "$out/result"
  elif [ "$failures" -gt 0 ] || [ "$errors" -gt 0 ]; then
    echo "FAIL ($failures checks and $errors assertions failed, see $out/sim.log)" > "$out/result"
  elif ! grep -qx 'XRESET PASS' "$out/sim.log"; then
    echo "FAIL (no verdict, see $out/sim.log)" > "$out/result"
  else
    echo "PASS" > "$out/result"
  fi
}

start_level() {
  while [ "$(jobs -rp | wc -l)" -ge $jobs ]; do
    wait -n
  done
  run_level "$@" &
}

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------

rm -f "$build"/*.missing
declare -A note
for name in $runs; do
  case $name in
    tile_rtl)
      start_level tile_rtl tb_xreset_tile $rtl_files $model_files
      note[$name]="RTL in $rtl"
      ;;
    top_rtl)
      start_level top_rtl tb_xreset_top $rtl_files $model_files
      note[$name]="RTL in $rtl"
      ;;
    tile_netlist)
      if [ ! -f "$tile_netlist" ]; then
        echo "FAIL (no netlist $tile_netlist, run make synth-tile)" > "$build/$name.missing"
      else
        start_level tile_netlist tb_xreset_tile "$tile_netlist" $cell_files $model_files
        note[$name]="netlist $(stale_note lbs_tile)"
      fi
      ;;
    top_netlist)
      if [ ! -f "$top_netlist" ]; then
        note[$name]="not run, no netlist $top_netlist"
      elif [ ! -f "$tile_netlist" ]; then
        echo "FAIL (no tile netlist $tile_netlist for the top netlist)" > "$build/$name.missing"
      else
        start_level top_netlist tb_xreset_top "$top_netlist" "$tile_netlist" $cell_files $model_files
        note[$name]="netlist $(stale_note lbs_top), tile netlist $(stale_note lbs_tile)"
      fi
      ;;
    *)
      echo "FAIL (unknown run)" > "$build/$name.missing"
      ;;
  esac
done
wait

# ----------------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------------

failed=0
for name in $runs; do
  if [ -f "$build/$name.missing" ]; then
    result=$(cat "$build/$name.missing")
  elif [[ ${note[$name]:-} == "not run"* ]]; then
    printf "%-13s NOT RUN (%s)\n" "$name" "${note[$name]#not run, }"
    continue
  elif [ -f "$build/$name/result" ]; then
    result=$(cat "$build/$name/result")
    grep -E '^(FAIL|ERROR)' "$build/$name/sim.log" 2> /dev/null | head -20 | sed 's/^/  /'
  else
    result="FAIL (no result)"
  fi
  if [ -n "${note[$name]:-}" ]; then
    result="$result, ${note[$name]}"
  fi
  printf "%-13s %s\n" "$name" "$result"
  [[ $result == PASS* ]] || failed=1
done

exit $failed
