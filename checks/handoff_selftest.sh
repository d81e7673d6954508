#!/usr/bin/env bash
# The hand-off timing check must fail on bad views or a bad report, and pass the real ones
set -u
cd "$(dirname "$0")/.."
out=${1:-build/checks/handoff_selftest}
handoff=${HANDOFF:-build/handoff}
report=${HANDOFF_SIGNOFF:-build/signoff}/phv_top/report.json
export PLATFORM_DIR=${PLATFORM_DIR:-/opt/orfs/flow/platforms/asap7}
rm -rf "$out"
mkdir -p "$out"
status=0

# expect NAME fail|pass PATTERN FOLDER REPORT: the outcome of the top's func SS session, and a line that shows its cause
expect() {
  local name=$1 outcome=$2 pattern=$3 folder=$4 json=$5
  LEVEL=phv_top MODE=func CORNER=SS HANDOFF="$folder" SIGNOFF_REPORT="$json" REPORT_DIR="$out/$name" \
    timeout 1h sta -no_splash -threads 4 -exit checks/handoff_timing.tcl > "$out/$name.log" 2>&1
  local code=$?
  if [ "$outcome" = fail ] && [ $code -eq 0 ]; then
    echo "FAIL $name: the check passed a bad input"
    status=1
  elif [ "$outcome" = pass ] && [ $code -ne 0 ]; then
    echo "FAIL $name: the check failed a good input"
    status=1
  elif ! grep -qE "$pattern" "$out/$name.log"; then
    echo "FAIL $name: exit $code, but no line matches '$pattern'"
    status=1
  else
    echo "PASS $name: $(grep -m1 -E "$pattern" "$out/$name.log")"
    return
  fi
  grep -E '^(PASS|FAIL|handoff_timing) ' "$out/$name.log" | sed 's/^/    /'
}

# views FOLDER [LEFT_OUT]: the real hand-off views linked into FOLDER
views() {
  mkdir -p "$1"
  for file in "$handoff"/*; do
    [ -f "$file" ] && [ "$(basename "$file")" != "${2:-}" ] && ln -s "$(readlink -f "$file")" "$1/"
  done
}

for file in "$handoff/phv_top_func_SS.sdc" "$report"; do
  if [ ! -s "$file" ]; then
    echo "FAIL handoff_selftest: missing $file"
    exit 1
  fi
done

# Real views and report
expect real pass "^PASS handoff_timing phv_top func SS" "$handoff" "$report"

# Core clock at 800 ps instead of 740.7
views "$out/period" phv_top_func_SS.sdc
sed -E 's/^(create_clock -name clk -period )740\.7[0-9]*/\1800.000000/' "$handoff/phv_top_func_SS.sdc" > "$out/period/phv_top_func_SS.sdc"
grep -q "^create_clock -name clk -period 800.000000" "$out/period/phv_top_func_SS.sdc" || echo "FAIL period: the clock was not changed"
expect period fail "^handoff_timing phv_top func SS: worst setup .* differs$" "$out/period" "$report"

# No SPEF
views "$out/no_spef" phv_top_SS.spef
expect no_spef fail "^FAIL handoff_timing phv_top func SS: missing .*no_spef/phv_top_SS.spef" "$out/no_spef" "$report"

# Report cut off halfway
head -c $(($(wc -c < "$report") / 2)) "$report" > "$out/cut.json"
expect cut_report fail "^FAIL handoff_timing phv_top func SS: .*cut.json is no JSON report" "$handoff" "$out/cut.json"

# Report of another layout of the top
sed -E 's/("build\/phv_top\/final.def": ")[0-9a-f]{8}/\100000000/' "$report" > "$out/other.json"
expect other_layout fail "^FAIL handoff_timing phv_top func SS: .*judged another build/phv_top/final.def" "$handoff" "$out/other.json"

exit $status
