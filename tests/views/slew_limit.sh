#!/bin/bash
# ============================================================================
# slew_limit.sh
# input_slew_limit.py on a small view and on damaged ones
# ============================================================================

set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
script=$root/flow/views/input_slew_limit.py
status=0

view() {
  cat <<LIB
library (block) {
  time_unit : "$1";
  cell ("block") {
    pin("clk") {
      direction : input;
      clock : true;
    }
    pin("data") {
      direction : $2;
$3
    }
    pin("out") {
      direction : output;
    }
  }
}
LIB
}

# A good view: both inputs get the limit, the output none
view 1ps input "" > "$work/good.lib"
if python3 "$script" "$work/good.lib" 320 > "$work/good.log" 2>&1 \
   && [ "$(grep -c 'max_transition : 320;' "$work/good.lib")" -eq 2 ] \
   && ! sed -n '/pin("out")/,/}/p' "$work/good.lib" | grep -q max_transition; then
  echo "PASS  two input pins limited, output left"
else
  echo "FAIL  good view"; cat "$work/good.log"; status=1
fi

# Damaged views must stop the script and stay as they were
expect_fail() {
  local name=$1 file=$2 limit=$3
  if [ -e "$file" ]; then cp "$file" "$file.before"; else : > "$file.before"; fi
  if python3 "$script" "$file" "$limit" > "$work/$name.log" 2>&1; then
    echo "FAIL  $name was accepted"; status=1
  elif [ -e "$file" ] && ! cmp -s "$file" "$file.before"; then
    echo "FAIL  $name: file changed"; status=1
  else
    echo "PASS  $name stops: $(tail -1 "$work/$name.log")"
  fi
}
view 1ns input "" > "$work/unit.lib"
expect_fail "time unit in ns" "$work/unit.lib" 320
view 1ps input "      max_transition : 100;" > "$work/twice.lib"
expect_fail "limit already given" "$work/twice.lib" 320
view 1ps output "" > "$work/none.lib"
sed -i 's/direction : input;/direction : inout;/' "$work/none.lib"
expect_fail "no input pin" "$work/none.lib" 320
view 1ps input "" > "$work/limit.lib"
expect_fail "limit not a number" "$work/limit.lib" fast
expect_fail "missing file" "$work/absent.lib" 320

exit $status
