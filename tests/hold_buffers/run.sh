#!/bin/bash
# ============================================================================
# run.sh
# hold_buffers.tcl on small databases of known hold area
# ============================================================================

set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
platform=${PLATFORM_DIR:-${FLOW_HOME:-/opt/orfs/flow}/platforms/asap7}
status=0

if ! command -v openroad > /dev/null || [ ! -d "$platform" ]; then
  echo "FAIL  openroad or the ASAP7 platform ($platform) is missing"
  exit 1
fi

# ----------------------------------------------------------------------------
# Databases
# ----------------------------------------------------------------------------

# One database per case: BUFx2 cells named by the arguments, "name count"
make_database() {
  local name=$1
  shift
  {
    echo "module hold_case ();"
    while [ $# -gt 0 ]; do
      for index in $(seq 1 "$2"); do
        echo "  BUFx2_ASAP7_75t_R $1$index ();"
      done
      shift 2
    done
    echo "endmodule"
  } > "$work/$name.v"
  cat > "$work/$name.tcl" <<TCL
read_lef $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef
read_liberty $platform/lib/NLDM/asap7sc7p5t_INVBUF_RVT_TT_nldm_220122.lib.gz
read_verilog $work/$name.v
link_design hold_case
write_db $work/$name.odb
TCL
  openroad -no_init -exit "$work/$name.tcl" > "$work/$name.build.log" 2>&1
}

# The check's verdict on one database, with its log kept
run_check() {
  local name=$1
  LBS_ROOT=$root DESIGN_NAME=hold_case LBS_DATABASE=$work/$name.odb \
    openroad -no_init -exit "$root/flow/signoff/hold_buffers.tcl" > "$work/$name.log" 2>&1
}

expect() {
  local verdict=$1 name=$2 cells=$3 what=$4
  if run_check "$name"; then result=PASS; else result=FAIL; fi
  if [ "$result" != "$verdict" ]; then
    echo "FAIL  $what: the check said $result"; cat "$work/$name.log"; status=1
  elif ! grep -q "^hold_buffers hold_case: $cells cells" "$work/$name.log"; then
    echo "FAIL  $what: $cells cells not counted"; cat "$work/$name.log"; status=1
  else
    echo "PASS  $what: $(grep -E '^(PASS|FAIL) ' "$work/$name.log")"
  fi
}

# ----------------------------------------------------------------------------
# Cases
# ----------------------------------------------------------------------------

# All three kinds together under the limit: 8 of 88 cells
make_database mixed cell 80 hold 3 hold_delay 3 lbs_eco_removal_delay 2
expect PASS mixed 8 "three kinds at 9.1%"

# Each kind alone at the limit: 10 of 100 cells
for kind in hold hold_delay lbs_eco_removal_delay; do
  make_database "only_$kind" cell 90 "$kind" 10
  expect FAIL "only_$kind" 10 "$kind cells at 10%"
done

# Names that no repair step gives are not counted
make_database others cell 80 holdx 10 hold_delay_ 5 eco_removal_delay 5
expect PASS others 0 "other names"

# A missing database fails
if LBS_ROOT=$root DESIGN_NAME=hold_case LBS_DATABASE=$work/missing.odb \
     openroad -no_init -exit "$root/flow/signoff/hold_buffers.tcl" > "$work/missing.log" 2>&1; then
  echo "FAIL  a missing database passed"; status=1
else
  echo "PASS  missing database: $(grep -m1 FAIL "$work/missing.log")"
fi

exit $status
