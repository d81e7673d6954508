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
SIGNOFF_FUNCTION=${SIGNOFF_FUNCTION:-lock,design,bench,mutants}
run lock signoff lock
run model python3 -m pytest -q tests
signoff_function phv_tile &
tile_function=$!
signoff_function phv_top &
top_function=$!

# The flow at full size, as far as it goes
run flow make place THREADS=$threads

# Placed design against the floorplan and scan targets, and the check itself on a bad input
for level in phv_tile phv_top; do
  run floorplan_$level make check-floorplan LEVEL=$level
done
run floorplan_selftest checks/floorplan_selftest.sh

# Negative slack at placement, unless listed in signoff/pending
run placed_slack checks/placed_slack.sh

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
