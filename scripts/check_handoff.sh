#!/bin/bash
# Fails on each hand-off view that is missing or empty: check_handoff.sh FILE...
missing=0
for file in "$@"; do
  if [ ! -s "$file" ]; then
    echo "handoff: missing hand-off view $file"
    missing=$((missing + 1))
  fi
done
if [ $missing -gt 0 ]; then
  echo "handoff: FAIL, $missing of $# views missing"
  exit 1
fi
echo "handoff: $# views present"
