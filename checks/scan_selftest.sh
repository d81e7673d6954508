#!/usr/bin/env bash
# The scan check must fail on a tile netlist with one flop's scan input or scan enable tied low, naming its chain
set -u
cd "$(dirname "$0")/.."
out=${1:-build/ci/scan_selftest}
good=$(ls build/phv_tile/final.v build/phv_tile/place.v 2>/dev/null | head -1)
[ -n "$good" ] || { echo "no tile netlist"; exit 1; }
rm -rf "$out"
mkdir -p "$out"

if ! make -s check-scan LEVEL=phv_tile NETLIST="$good" SCAN_DIR="$out/good" > "$out/good.log" 2>&1; then
  echo "the check fails on $good itself"
  tail -5 "$out/good.log"
  exit 1
fi

# break NAME CHAIN POSITION PIN WHO: WHO is the part of the check that must report it
status=0
break_chain() {
  local name=$1 chain=$2 position=$3 pin=$4 who=$5
  python3 checks/break_chain.py "$out/good/chains.json" "$good" "$out/$name.v" \
    --chain "$chain" --position "$position" --pin "$pin" --value 0 || { status=1; return; }
  if make -s check-scan LEVEL=phv_tile NETLIST="$out/$name.v" SCAN_DIR="$out/$name" > "$out/$name.log" 2>&1; then
    echo "the check passed $out/$name.v"
    status=1
    return
  fi
  local failures
  failures=$(grep "^FAIL chain" "$out/$name.log")
  if [ "$(echo "$failures" | grep -c .)" -ne 1 ] || ! echo "$failures" | grep -q "^FAIL chain $chain (.*$who"; then
    echo "the check failed, but not on chain $chain alone:"
    grep "^FAIL" "$out/$name.log"
    status=1
    return
  fi
  echo "$failures"
}

# A tied scan input cuts the chain for the trace and for the shift
break_chain scan_input 7 100 SI "trace: .*simulation:"

# A tied scan enable leaves the wiring intact, so only the shift can find it
break_chain scan_enable 12 200 SE "simulation:"
exit $status
