#!/bin/bash
# ============================================================================
# ci_step.sh
# One CI step with its PASS or FAIL line
# ============================================================================
set -uo pipefail

name=$1
shift
"$@"
status=$?
if [ $status -eq 0 ]; then
  echo "CI PASS $name"
else
  echo "CI FAIL $name"
fi
exit $status
