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

# The flow at full size through detailed routing
run flow make route THREADS=$threads

# Routed slack at both corners and router markers, unless signoff/pending lists them
run routed_slack checks/routed_slack.sh

# Layouts against the floorplan and scan targets, and the check itself on a bad input
for level in phv_tile phv_top; do
  run floorplan_$level make check-floorplan LEVEL=$level DEF=build/$level/final.def UTILIZATION_RANGE="55 65"
done
run floorplan_selftest checks/floorplan_selftest.sh

# The last netlist of the flow against the RTL
for level in phv_tile phv_top; do
  run equiv_$level make equiv LEVEL=$level
done
run equiv_selftest checks/equiv_selftest.sh phv_tile

# Scan shift through every chain, and no unknown control output after reset
for level in phv_tile phv_top; do
  run scan_$level make check-scan LEVEL=$level
  run xprop_$level make check-xprop LEVEL=$level
done
run scan_selftest checks/scan_selftest.sh
run sign_off_scripts_selftest checks/sign_off_scripts_selftest.sh
run xprop_selftest checks/xprop_selftest.sh

# Constraints and taps on the placed layouts
run early_phv_tile signoff run signoff/phv_tile.toml --early build/phv_tile/place.def --out $out/early_phv_tile
run early_phv_top signoff run signoff/phv_top.toml --early build/phv_top/place.def --out $out/early_phv_top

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
