#!/usr/bin/env bash
# The reset check must fail on top RTL whose skid valid flags have no reset
set -u
cd "$(dirname "$0")/.."
out=${1:-build/ci/xprop_selftest}
rm -rf "$out"
mkdir -p "$out/rtl"
cp rtl/*.v rtl/*.vh "$out/rtl/"

reset_line="    entry_valid <= 4'b0000;"
if [ "$(grep -cxF "$reset_line" rtl/phv_head.v)" -ne 1 ]; then
  echo "rtl/phv_head.v has no single reset of entry_valid"
  exit 1
fi
grep -vxF "$reset_line" rtl/phv_head.v > "$out/rtl/phv_head.v"

if make -s check-xprop LEVEL=phv_top XPROP_RTL="$(echo "$out"/rtl/*.v)" XPROP_DIR="$out/run" > "$out/xprop.log" 2>&1; then
  echo "the check passed RTL without the skid valid reset"
  exit 1
fi
if ! grep -q "^  par_ready: unknown" "$out/run/rtl.log"; then
  echo "the check failed, but par_ready was not found unknown in the RTL run:"
  cat "$out/xprop.log"
  exit 1
fi
grep ": unknown" "$out/run/rtl.log"
