#!/usr/bin/env bash
# The checks that CI runs on every landing, one summary line each
set -u
cd "$(dirname "$0")/.."
out=build/ci
rm -rf "$out"
mkdir -p "$out"
threads=${THREADS:-8}
passed=0
failed=0
missed=()

record() {
  local name=$1 status=$2
  if [ "$status" -eq 0 ]; then
    passed=$((passed + 1))
    echo "PASS $name"
  else
    failed=$((failed + 1))
    missed+=("$name")
    echo "FAIL $name (log: $out/$name.log)"
    tail -25 "$out/$name.log" | sed 's/^/    /'
  fi
}

run() {
  local name=$1
  shift
  "$@" > "$out/$name.log" 2>&1
  record "$name" $?
}

# A check in the background leaves its exit status beside its log, for collect to record
start() {
  local name=$1
  shift
  rm -f "$out/$name.status"
  ( "$@" > "$out/$name.log" 2>&1; echo $? > "$out/$name.status" )
}

collect() {
  local name status
  for name in "$@"; do
    status=1
    [ -s "$out/$name.status" ] && status=$(cat "$out/$name.status")
    record "$name" "$status"
  done
}

# Sign-off of the sources, beside the flow
signoff_function() {
  local level=$1
  signoff run signoff/$level.toml --only "$SIGNOFF_FUNCTION" --out "$out/signoff_$level" > "$out/function_$level.log" 2>&1
}
SIGNOFF_FUNCTION=${SIGNOFF_FUNCTION:-lock,design,bench,mutants,coverage}
run lock signoff lock
run model python3 -m pytest -q tests
signoff_function phv_tile &
tile_function=$!
signoff_function phv_top &
top_function=$!

# Checks of one routed level: floorplan and scan targets, equivalence of the last netlist with the
# RTL, scan shift through every chain, and no unknown control output after reset
level_checks() {
  local level=$1
  start floorplan_$level make check-floorplan LEVEL=$level DEF=build/$level/final.def UTILIZATION_RANGE="55 65"
  start equiv_$level make equiv LEVEL=$level
  start scan_$level make check-scan LEVEL=$level
  start xprop_$level make check-xprop LEVEL=$level
}

# Constraints and taps on the placed layout, while the level is routed
early_check() {
  local level=$1
  start early_$level signoff run signoff/$level.toml --early build/$level/place.def --out $out/early_$level
}

# Checks of the checks on a bad input that need only the tile
tile_selftests() {
  start floorplan_selftest checks/floorplan_selftest.sh
  start equiv_selftest checks/equiv_selftest.sh phv_tile
  start scan_selftest checks/scan_selftest.sh
}

# The flow at full size through detailed routing; the tile's checks run while the top is built
run place_tile make build/phv_tile/place.odb THREADS=$threads
early_check phv_tile &
tile_early=$!
run flow_tile make build/phv_tile/final.odb THREADS=$threads
( level_checks phv_tile; tile_selftests ) &
tile_checks=$!
run place_top make build/phv_top/place.odb THREADS=$threads
early_check phv_top &
top_early=$!
run flow_top make route THREADS=$threads
level_checks phv_top &
top_checks=$!

# Routed slack at both corners and router markers, unless signoff/pending lists them
run routed_slack checks/routed_slack.sh

# The other checks on a bad input
run sign_off_scripts_selftest checks/sign_off_scripts_selftest.sh
run xprop_selftest checks/xprop_selftest.sh

wait $tile_early $tile_checks
collect early_phv_tile floorplan_phv_tile equiv_phv_tile scan_phv_tile xprop_phv_tile
collect floorplan_selftest equiv_selftest scan_selftest
wait $top_early $top_checks
collect early_phv_top floorplan_phv_top equiv_phv_top scan_phv_top xprop_phv_top

wait $tile_function
record function_phv_tile $?
wait $top_function
record function_phv_top $?

echo
if [ ${#missed[@]} -gt 0 ]; then
  echo "missed: ${missed[*]}"
fi
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
