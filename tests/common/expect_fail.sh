#!/bin/bash
# Runs a check on a bad input and passes only when the check fails with the expected line:
# expect_fail.sh PATTERN COMMAND...
set -u
pattern=$1
shift
output=$("$@" 2>&1)
status=$?
echo "$output" | sed 's/^/  | /'
if [ $status -eq 0 ]; then
  echo "selftest: '$*' passed on a bad input"
  exit 1
fi
if ! echo "$output" | grep -qE -e "$pattern"; then
  echo "selftest: '$*' failed (status $status) without the line /$pattern/"
  exit 1
fi
echo "selftest: '$*' failed as it must"
