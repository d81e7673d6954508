#!/usr/bin/env bash
# The floorplan check must fail on a placed tile whose clock pin is moved to the north edge on M3
set -u
cd "$(dirname "$0")/.."
good=build/phv_tile/place.def
bad=build/ci/bad_pin.def
[ -s "$good" ] || { echo "no placed tile DEF at $good"; exit 1; }
mkdir -p build/ci
python3 checks/move_pin.py "$good" "$bad" clk M3 north || exit 1
if make -s check-floorplan LEVEL=phv_tile DEF=$bad > build/ci/bad_pin.log 2>&1; then
  echo "the check passed a clock pin on the north edge on M3"
  exit 1
fi
if ! grep -q "^FAIL pins:.*clk" build/ci/bad_pin.log; then
  echo "the check failed, but not on the moved pin:"
  grep -E "^(PASS|FAIL)" build/ci/bad_pin.log
  exit 1
fi
grep "^FAIL pins" build/ci/bad_pin.log
