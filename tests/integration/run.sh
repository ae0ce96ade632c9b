#!/bin/bash
# ============================================================================
# run.sh
# Integration trial on the handed-off views
# ============================================================================

set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
here=$root/tests/integration
top_views=${TOP_VIEWS:-$root/build/lbs_top/views}
tile_views=${TILE_VIEWS:-$root/build/lbs_tile/views}
flow_home=${FLOW_HOME:-/opt/orfs/flow}
build=${INTEGRATION_BUILD:-$root/build/integration}
threads=${INTEGRATION_THREADS:-2}
corners=${INTEGRATION_CORNERS:-slow fast}
tech_lef=$flow_home/platforms/asap7/lef/asap7_tech_1x_201209.lef
odb_python="openroad -python -exit -no_init -no_splash -threads 1"

results=()
record() {
  results+=("$(printf '%-4s  %s' "$1" "$2")")
}

mkdir -p "$build"
command -v openroad > /dev/null || { echo "integration: FAIL, no openroad on the path"; exit 1; }

# ----------------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------------

# Arguments: log, level, LEF, netlist and Liberty views
compare() {
  local log=$1
  shift
  $odb_python "$here/compare_pins.py" "$tech_lef" "$@" > "$log" 2>&1
}

for level in lbs_top lbs_tile; do
  views=$top_views
  [ $level = lbs_tile ] && views=$tile_views
  libraries=()
  for corner in slow typical fast; do
    libraries+=("$views/${level}_$corner.lib")
  done
  if compare "$build/pins_$level.log" $level "$views/$level.lef" "$views/$level.v" "${libraries[@]}"; then
    record PASS "pins of $level: LEF, netlist and three Liberty views agree"
  else
    record FAIL "pins of $level: $(grep '^compare_pins: ' "$build/pins_$level.log" |
                                   grep -v 'pins, supplies\|netlist ports,' | head -1 | cut -d' ' -f2-)"
  fi
  grep '^compare_pins' "$build/pins_$level.log"
done

# The comparison must fail on a copy of a view without one pin
missing=tdo
awk -v pin=$missing '$1 == "PIN" && $2 == pin { skip = 1 } !skip { print } skip && $1 == "END" && $2 == pin { skip = 0 }' \
  "$top_views/lbs_top.lef" > "$build/without_pin.lef"
awk -v group="pin(\"$missing\") {" '
  index($0, group) == 5 { skip = 1; depth = 0 }
  skip { depth += gsub(/\{/, "{") - gsub(/\}/, "}"); if (depth == 0) skip = 0; next }
  { print }' "$top_views/lbs_top_slow.lib" > "$build/without_pin.lib"

for copy in lef lib; do
  if [ "$copy" = lef ]; then
    removed=$(( $(grep -c "^  PIN " "$top_views/lbs_top.lef") - $(grep -c "^  PIN " "$build/without_pin.lef") ))
    arguments=("$build/without_pin.lef" "$top_views/lbs_top_slow.lib")
  else
    removed=$(( $(grep -c '^    pin(' "$top_views/lbs_top_slow.lib") - $(grep -c '^    pin(' "$build/without_pin.lib") ))
    arguments=("$top_views/lbs_top.lef" "$build/without_pin.lib")
  fi
  if [ "$removed" -ne 1 ]; then
    record FAIL "pin comparison on a $copy copy without $missing: $removed pins removed, expected 1"
  elif compare "$build/without_pin_$copy.log" lbs_top "${arguments[0]}" "$top_views/lbs_top.v" "${arguments[1]}" ||
       ! grep -q "netlist port $missing has no" "$build/without_pin_$copy.log"; then
    record FAIL "pin comparison passed a $copy copy without $missing"
  else
    record PASS "pin comparison fails on a $copy copy without $missing"
  fi
done

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------

if ${PYTHON_EXE:-python3} "$here/check_gds.py" "$top_views/lbs_top.gds" "$top_views/lbs_top.lef" \
     "$tile_views/lbs_tile.lef" > "$build/gds.log" 2>&1; then
  record PASS "GDS: lbs_top and its four tiles match their LEF outlines"
else
  record FAIL "GDS: $(grep '^check_gds: ' "$build/gds.log" | grep -v ': GDS ' | head -1 | cut -d' ' -f2-)"
fi
grep '^check_gds' "$build/gds.log"

# ----------------------------------------------------------------------------
# Netlist timing
# ----------------------------------------------------------------------------

# The functional mode times the lite_clk domain, and shift times the scan
# ports that the functional mode blocks at gates. Of the other modes only
# capture adds a port, scan_en, which both hold constant.
modes=${INTEGRATION_NETLIST_MODES:-func shift}

# Arguments: log, port list, mode, corner, SDC
netlist() {
  rm -f "$2"
  LBS_NETLIST_CORNER=$4 LBS_NETLIST_MODE=$3 LBS_NETLIST_SDC=$5 LBS_NETLIST_PORTS=$2 \
    LBS_NETLIST_TOP_VIEWS=$top_views LBS_NETLIST_TILE_VIEWS=$tile_views FLOW_HOME=$flow_home \
    timeout 1800 sta -no_init -no_splash -threads "$threads" -exit "$here/netlist_timing.tcl" > "$1" 2>&1
}

for corner in $corners; do
  figures=()
  failures=()
  lists=()
  for mode in $modes; do
    log=$build/netlist_${mode}_$corner.log
    list=$build/netlist_${mode}_$corner.ports
    started=$SECONDS
    netlist "$log" "$list" $mode $corner "$top_views/lbs_top_$mode.sdc"
    status=$?
    grep "^netlist $mode $corner: \|^\(PASS\|FAIL\) netlist $mode $corner" "$log"
    echo "netlist $mode $corner: $((SECONDS - started)) s"
    verdict=$(grep -m1 "^\(PASS\|FAIL\) netlist $mode $corner" "$log")
    slack=$(grep -m1 "^netlist $mode $corner: setup WNS" "$log" | cut -d: -f2-)
    if [ $status -eq 124 ]; then
      failures+=("$mode timed out")
    elif [ -z "$verdict" ]; then
      failures+=("$mode: sta exit $status without a verdict, see $log")
    elif [ -z "$slack" ]; then
      failures+=("$mode: no slack in $log")
    elif [ $status -ne 0 ] || [[ $verdict != PASS* ]]; then
      failures+=("$mode:${slack}, ${verdict#*: }")
    elif [ ! -s "$list" ]; then
      failures+=("$mode: no port list $list")
    fi
    [ -n "$slack" ] && figures+=("$mode$slack")
    lists+=("$list")
  done

  # A port is covered when one mode times it, a mode makes it a clock, or
  # every mode holds it constant
  merged=$build/netlist_$corner.ports
  rm -f "$merged"
  missing=0
  for list in "${lists[@]}"; do
    [ -s "$list" ] || missing=$((missing + 1))
  done
  if [ $missing -eq 0 ]; then
    awk -v modes="$modes" '
      FNR == 1 { split(modes, names); mode = names[++files] }
      { ports[$1] }
      $2 == "timed"    { timed[$1] = timed[$1] (timed[$1] == "" ? "" : ",") mode }
      $2 == "clock"    { clock[$1] }
      $2 == "constant" { constant[$1]++ }
      END {
        for (port in ports) {
          if (port in timed)                print port, "timed", timed[port]
          else if (port in clock)           print port, "clock", "-"
          else if (constant[port] == files) print port, "constant", "-"
          else                              print port, "untimed", "-"
        }
      }' "${lists[@]}" | sort > "$merged"
    read -r timed constant clocks untimed < <(awk '{ count[$2]++ }
      END { print count["timed"] + 0, count["constant"] + 0, count["clock"] + 0, count["untimed"] + 0 }' "$merged")
    echo "netlist $corner: block ports timed $timed, constant $constant, clocks $clocks, timed in no mode $untimed"
    for mode in $modes; do
      echo "netlist $corner: timed in $mode only: $(awk -v mode=$mode '$3 == mode' "$merged" | wc -l)"
    done
    if [ "$untimed" -gt 0 ]; then
      failures+=("$untimed block ports timed in no mode: $(awk '$2 == "untimed" { print $1 }' "$merged" | head -12 | xargs)")
    fi
  else
    failures+=("$missing port lists missing")
  fi

  summary=$(IFS=';'; echo "${figures[*]}" | sed 's/;/; /g')
  if [ ${#failures[@]} -eq 0 ]; then
    record PASS "netlist timing at $corner: $summary; $timed ports timed, $constant constant, $clocks clocks"
  else
    record FAIL "netlist timing at $corner: ${summary:+$summary; }$(IFS=';'; echo "${failures[*]}" | sed 's/;/; /g')"
  fi
done

# The netlist part must fail on a copy of the functional constraints without
# the generated clock of lite_clk_out
bad_corner=${corners%% *}
grep -v '^create_generated_clock -name lite_clk_out ' "$top_views/lbs_top_func.sdc" > "$build/without_lite_clk_out.sdc"
removed=$(( $(wc -l < "$top_views/lbs_top_func.sdc") - $(wc -l < "$build/without_lite_clk_out.sdc") ))
log=$build/netlist_without_lite_clk_out.log
if [ "$removed" -ne 1 ]; then
  record FAIL "netlist timing on an SDC copy without lite_clk_out: $removed lines removed, expected 1"
elif netlist "$log" "$build/netlist_without_lite_clk_out.ports" func $bad_corner "$build/without_lite_clk_out.sdc" ||
     ! grep -q "^netlist func $bad_corner: untimed: .*s_axil_" "$log" ||
     ! grep -q "^FAIL netlist func $bad_corner: [0-9]* block ports untimed" "$log"; then
  record FAIL "netlist timing passed an SDC copy without lite_clk_out, see $log"
else
  grep "^netlist func $bad_corner: untimed\|^FAIL netlist" "$log"
  record PASS "netlist timing fails on an SDC copy without lite_clk_out"
fi

# ----------------------------------------------------------------------------
# Floorplan and timing
# ----------------------------------------------------------------------------

for corner in $corners; do
  log=$build/trial_$corner.log
  LBS_TRIAL_CORNER=$corner LBS_TRIAL_VIEWS=$top_views LBS_TRIAL_OUTPUT=$build FLOW_HOME=$flow_home \
    LBS_TRIAL_NETLIST_PORTS=$build/netlist_$corner.ports \
    timeout 1800 openroad -exit -no_init -no_splash -threads "$threads" "$here/trial.tcl" > "$log" 2>&1
  status=$?
  grep "^integration $corner\|^FAIL integration\|^PASS integration" "$log"
  verdict=$(grep -m1 "^\(PASS\|FAIL\) integration $corner" "$log")
  figures=$(grep -m1 "^integration $corner: setup WNS" "$log" | cut -d: -f2-)
  netlist_timed=$(grep -m1 "^integration $corner: without a Liberty arc [0-9]*, timed by the netlist part" "$log" |
                  sed 's/^[^:]*: without a Liberty arc \([0-9]*\), timed by the netlist part \([0-9]*\) .*, a clock there \([0-9]*\),.*/\1 ports without a Liberty arc, \2 timed and \3 clocks in the netlist part/')
  [ -n "$netlist_timed" ] && figures="$figures, $netlist_timed"
  if [ $status -eq 0 ] && [[ $verdict == PASS* ]]; then
    record PASS "floorplan and timing at $corner:$figures"
  elif [ -n "$verdict" ]; then
    record FAIL "floorplan and timing at $corner:$figures, ${verdict#*: }"
  else
    record FAIL "floorplan and timing at $corner: openroad exit $status without a verdict, see $log"
  fi
done

# ----------------------------------------------------------------------------
# BIST through the TAP
# ----------------------------------------------------------------------------

TILE_NETLIST=$tile_views/lbs_tile.v TOP_NETLIST=$top_views/lbs_top.v FLOW_HOME=$flow_home \
  BIST_NETLIST_BUILD=$build/bistnet "$root/tests/bist_netlist/run.sh" > "$build/bist_netlist.log" 2>&1
status=$?
tail -n 7 "$build/bist_netlist.log"
if [ $status -eq 0 ] && grep -qx 'bist-netlist: PASS' "$build/bist_netlist.log"; then
  record PASS "netlist BIST on the views: $(grep -m1 '^bist-netlist: [0-9]* cases' "$build/bist_netlist.log" | cut -d' ' -f2-)"
else
  record FAIL "netlist BIST on the views: $(grep -m1 'FAIL' "$build/bist_netlist.log" | cut -c1-120)"
fi

# ----------------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------------

echo
failed=0
for line in "${results[@]}"; do
  echo "$line"
  [[ $line == FAIL* ]] && failed=$((failed + 1))
done
if [ $failed -gt 0 ]; then
  echo "integration: FAIL, $failed of ${#results[@]} parts"
  exit 1
fi
echo "integration: PASS, ${#results[@]} parts"
