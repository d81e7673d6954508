#!/usr/bin/env bash
# Verdict of the reset simulations, from each run's report and exit status: LABEL LOG [LABEL LOG ...]
set -u
failed=0
while [ $# -ge 2 ]; do
  label=$1
  log=$2
  shift 2
  echo "$label:"
  status=$(cat "$log.status" 2>/dev/null || echo missing)
  if ! grep -q "^reset check of " "$log" 2>/dev/null; then
    echo "  no report (exit status $status)"
    tail -15 "$log" 2>/dev/null | sed 's/^/    /'
    failed=1
    continue
  fi
  sed -n '/^reset check of /,/^\(PASS\|FAIL\)$/p' "$log" | sed 's/^/  /'
  if [ "$status" != 0 ] || [ "$(grep -cx PASS "$log")" -ne 1 ]; then
    echo "  exit status $status"
    failed=1
  fi
done
if [ "$failed" -ne 0 ]; then
  echo FAIL
  exit 1
fi
echo PASS
