#!/bin/bash
# ============================================================================
# ci_step.sh
# One CI step with its PASS or FAIL line
# ============================================================================
set -uo pipefail

name=$1
shift
start=$SECONDS
"$@"
status=$?
if [ $status -eq 0 ]; then
  echo "CI PASS $name ($((SECONDS - start)) s)"
else
  echo "CI FAIL $name ($((SECONDS - start)) s)"
fi
exit $status
