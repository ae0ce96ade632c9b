#!/bin/bash
# ============================================================================
# run.sh
# Stitched SPEF and flat check on damaged inputs
# ============================================================================

set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${FLAT_SPEF_BUILD:-$root/build/flat_spef}
cases=$build/cases
tile_spef=${TILE_SPEF:-$root/build/lbs_tile/final.spef}
top_spef=${TOP_SPEF:-$root/build/lbs_top/final.spef}
tile_netlist=${TILE_NETLIST:-$root/build/lbs_tile/final.v}
top_netlist=${TOP_NETLIST:-$root/build/lbs_top/final.v}

# The damaged net: every tile's egr_tready reaches one input buffer
port=egr_tready

results=()
record() {
  results+=("$(printf '%-4s  %s' "$1" "$2")")
}

stitch() {
  python3 "$root/flow/signoff/spef_stitch.py" --top "$top_spef" --tile "$1" \
    --tile-netlist "$tile_netlist" "$2" > "$2.log" 2>&1
}

for file in "$tile_spef" "$top_spef" "$tile_netlist" "$top_netlist"; do
  [ -f "$file" ] || { echo "flat-spef: FAIL, no input $file"; exit 1; }
done
mkdir -p "$cases/whole" "$cases/missing" "$cases/unreadable"
rm -f "$cases"/*/*

# ----------------------------------------------------------------------------
# Damaged tile files
# ----------------------------------------------------------------------------

# The port's net left out, then cut down to the port's own node
awk -v port="$port" -v missing="$cases/missing.spef" -v cut="$cases/port_only.spef" '
  function flush() {
    if (index(block, "\n*P " port " ")) {
      split(block, lines, "\n")
      printf "%s\n*CONN\n*P %s I\n*CAP\n1 %s 1e-05\n*END\n\n", lines[1], port, port > cut
    } else {
      printf "%s", block > missing
      printf "%s", block > cut
    }
    block = ""
  }
  /^\*D_NET / { flush(); nets = 1 }
  !nets { print > missing; print > cut; next }
  { block = block $0 "\n" }
  END { flush() }
' "$tile_spef"
sed '0,/^\*CAP$/s//*CAP\nnot a capacitance/' "$tile_spef" > "$cases/unreadable.spef"

# ----------------------------------------------------------------------------
# Stitcher
# ----------------------------------------------------------------------------

if stitch "$tile_spef" "$cases/whole"; then
  record PASS "stitch: $(sed 's/^spef_stitch: [^ ]*: //' "$cases/whole.log")"
else
  record FAIL "stitch of the routed files: $(tail -1 "$cases/whole.log")"
fi

if stitch "$cases/missing.spef" "$cases/missing"; then
  record FAIL "stitch without the tile's $port net passed"
elif grep -q "^spef_stitch: FAIL, top net .* reaches u_tile.:$port, which has no net" "$cases/missing.log"; then
  record PASS "stitch without the tile's $port net: $(cut -d' ' -f3- "$cases/missing.log")"
else
  record FAIL "stitch without the tile's $port net: $(tail -1 "$cases/missing.log")"
fi

if stitch "$cases/unreadable.spef" "$cases/unreadable"; then
  record FAIL "stitch of a file with an unreadable line passed"
elif grep -q "^spef_stitch: FAIL, .* unreadable: 'not a capacitance'" "$cases/unreadable.log"; then
  record PASS "stitch of a file with an unreadable line: $(cut -d' ' -f3- "$cases/unreadable.log")"
else
  record FAIL "stitch of a file with an unreadable line: $(tail -1 "$cases/unreadable.log")"
fi
[ -z "$(find "$cases/missing" "$cases/unreadable" -type f)" ] || record FAIL "a failed stitch left a file behind"

# ----------------------------------------------------------------------------
# Flat check
# ----------------------------------------------------------------------------

# One flat session at FF. The port's net has no inside part, so each tile's
# input buffer on it has no parasitics from its driver in the top.
log=$cases/flat.log
make -C "$root" --no-print-directory own-flat BUILD="$build" OWN_FLAT_MODES=func OWN_FLAT_CORNERS=fast \
  OWN_TILE_NETLIST="$tile_netlist" OWN_TOP_NETLIST="$top_netlist" \
  OWN_TILE_SPEF="$cases/port_only.spef" OWN_TOP_SPEF="$top_spef" > "$log" 2>&1
status=$?
verdict=$(grep -m1 "^FAIL flat_timing func fast: .* miss them to some loads" "$log")
if [ $status -ne 0 ] && [[ $verdict =~ [1-9][0-9]*\ miss ]]; then
  record PASS "flat check on a stitch with no inside part of $port: ${verdict#*: }"
else
  record FAIL "flat check on a stitch with no inside part of $port: make exit $status, see $log"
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
  echo "flat-spef: FAIL, $failed of ${#results[@]} parts"
  exit 1
fi
echo "flat-spef: PASS, ${#results[@]} parts"
