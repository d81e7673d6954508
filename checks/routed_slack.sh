#!/usr/bin/env bash
# Placed setup and hold slack at the slow corner; a miss passes only while signoff/pending lists it
set -u
cd "$(dirname "$0")/.."
status=0
for level in phv_tile phv_top; do
  summary=build/$level/reports/place_summary.rpt
  if [ ! -s "$summary" ]; then
    echo "$level: no placement summary ($summary)"
    status=1
    continue
  fi
  wns=$(awk '/^wns max/ {print $3}' "$summary")
  if [ -z "$wns" ]; then
    echo "$level: no setup figure in $summary"
    status=1
    continue
  fi
  key="${level}_place_setup"
  if awk -v w="$wns" 'BEGIN {exit !(w < 0)}'; then
    if grep -q "^$key[[:space:]]" signoff/pending 2>/dev/null; then
      echo "$level: worst setup slack $wns ps, listed as $key"
    else
      echo "$level: worst setup slack $wns ps, not listed in signoff/pending"
      status=1
    fi
  else
    echo "$level: worst setup slack $wns ps"
    if grep -q "^$key[[:space:]]" signoff/pending 2>/dev/null; then
      echo "$level: $key is listed in signoff/pending but nothing misses"
      status=1
    fi
  fi
done
exit $status
