#!/usr/bin/env bash
# Runs one of the project's own checks with a time limit and prints its verdict line.
#
#   run_check.sh [--expect TEXT] LOG COMMAND...
#
# A check passes when it exits 0 and its last line says PASS. With --expect it must fail instead,
# with TEXT in its verdict line, which is how the self-test shows each check failing on its bad input.
set -uo pipefail

expect=""
if [ "${1:-}" = "--expect" ]; then
  expect=$2
  shift 2
fi
log=$1
shift
mkdir -p "$(dirname "$log")"

timeout "${CHECK_TIMEOUT:-3600}" "$@" > "$log" 2>&1
status=$?
verdict=$(grep -E '^[a-z_]+ .*: (PASS|FAIL)' "$log" | tail -n 1)
if [ -z "$verdict" ]; then
  if [ $status -eq 124 ]; then
    verdict="no verdict: timed out after ${CHECK_TIMEOUT:-3600} s"
  else
    verdict="no verdict: exit $status, see $log"
  fi
fi

if [ -z "$expect" ]; then
  echo "$verdict"
  [ $status -eq 0 ] && [[ "$verdict" == *": PASS" ]]
  exit
fi
if [ $status -ne 0 ] && [[ "$verdict" == *": FAIL"*"$expect"* ]]; then
  echo "self-test pass, failed as expected: $verdict"
  exit 0
fi
echo "self-test FAIL, expected a failure with \"$expect\": $verdict"
exit 1
