#!/usr/bin/env bash
# The equivalence check must fail on a netlist with two inputs of one gate swapped
set -u
cd "$(dirname "$0")/.."
level=${1:-phv_tile}
out=${2:-build/ci/equiv_selftest}
good=$(ls build/$level/final.v build/$level/place.v 2>/dev/null | head -1)
[ -n "$good" ] || { echo "no netlist of $level"; exit 1; }
mkdir -p "$out"
bad=$out/bad.v
python3 checks/swap_pins.py "$good" "$bad" || exit 1
if make -s equiv LEVEL=$level NETLIST=$bad EQUIV_DIR=$out/run > "$out/equiv.log" 2>&1; then
  echo "the check passed $bad"
  exit 1
fi
if ! grep -q "^FAIL equivalence $level: .* differs from the RTL" "$out/equiv.log"; then
  echo "the check failed, but not on a difference:"
  grep "^FAIL" "$out/equiv.log"
  exit 1
fi
grep "^FAIL equivalence" "$out/equiv.log"
