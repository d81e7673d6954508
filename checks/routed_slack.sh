#!/usr/bin/env bash
# Final setup and hold slack after the ECO (both corners, extracted wires) and router DRC markers of each level.
# A miss passes only while signoff/pending lists it under LEVEL_route_setup, _route_hold or _route_drc.
set -u
cd "$(dirname "$0")/.."
status=0

judge() {
  local key=$1 figure=$2 missed=$3 unit=$4
  local listed=0
  grep -q "^$key[[:space:]]" signoff/pending 2>/dev/null && listed=1
  if [ "$missed" -eq 1 ] && [ $listed -eq 0 ]; then
    echo "FAIL $key: $figure $unit, not listed in signoff/pending"
    status=1
  elif [ "$missed" -eq 1 ]; then
    echo "OPEN $key: $figure $unit, listed in signoff/pending"
  elif [ $listed -eq 1 ]; then
    echo "FAIL $key: $figure $unit meets its target but is still listed in signoff/pending"
    status=1
  else
    echo "PASS $key: $figure $unit"
  fi
}

for level in phv_tile phv_top; do
  summary=build/$level/reports/final_summary.rpt
  # The ECO's router report stands for the final wiring when the ECO routed anything
  drc=build/$level/reports/eco_drc.rpt
  [ -e "$drc" ] || drc=build/$level/reports/route_drc.rpt
  if [ ! -s "$summary" ] || [ ! -e "$drc" ]; then
    echo "FAIL $level: no routed summary ($summary) or router report ($drc)"
    status=1
    continue
  fi
  setup=$(awk '/^worst slack max/ {print $4}' "$summary")
  hold=$(awk '/^worst slack min/ {print $4}' "$summary")
  if [ -z "$setup" ] || [ -z "$hold" ]; then
    echo "FAIL $level: no slack figures in $summary"
    status=1
    continue
  fi
  markers=$(grep -c "violation type" "$drc")
  judge ${level}_route_setup "$setup" "$(awk -v v="$setup" 'BEGIN {print (v < 0)}')" ps
  judge ${level}_route_hold "$hold" "$(awk -v v="$hold" 'BEGIN {print (v < 0)}')" ps
  judge ${level}_route_drc "$markers" "$([ "$markers" -gt 0 ] && echo 1 || echo 0)" markers
done
exit $status
