#!/usr/bin/env bash
# Each sign-off script must fail on a bad input and pass the matching good one
set -u
cd "$(dirname "$0")/.."
out=${1:-build/ci/sign_off_selftest}
cases=tests/cases/sign_off
python=${PYTHON_EXE:-/opt/eda/bin/python3}
rm -rf "$out"
mkdir -p "$out"
: > "$out/pending"
status=0

# expect NAME fail|pass PATTERN COMMAND...: the outcome, and a line of the output that shows its cause
expect() {
  local name=$1 outcome=$2 pattern=$3
  shift 3
  "$@" > "$out/$name.log" 2>&1
  local code=$?
  if [ "$outcome" = fail ] && [ $code -eq 0 ]; then
    echo "FAIL $name: the script passed a bad input"
    status=1
  elif [ "$outcome" = pass ] && [ $code -ne 0 ]; then
    echo "FAIL $name: the script failed a good input"
    status=1
  elif ! grep -qE "$pattern" "$out/$name.log"; then
    echo "FAIL $name: exit $code, but no line matches '$pattern'"
    status=1
  else
    echo "PASS $name: $(grep -m1 -E "$pattern" "$out/$name.log")"
    return
  fi
  tail -5 "$out/$name.log" | sed 's/^/    /'
}

# Sign-off outputs without the tile's slow SPEF
# The real outputs are linked where they exist; the scripts must stop at the missing file before reading any.
tree=$out/no_spef
for level in phv_tile phv_top; do
  mkdir -p "$tree/$level/layout" "$tree/$level/parasitics"
  for file in layout/final.v parasitics/SS.spef parasitics/FF.spef; do
    [ "$level/$file" = phv_tile/parasitics/SS.spef ] && continue
    [ -e "build/signoff/$level/$file" ] && ln -s "$PWD/build/signoff/$level/$file" "$tree/$level/$file"
  done
done
expect flat_timing_no_spef fail "^FAIL flat_timing func SS: missing .*no_spef/phv_tile/parasitics/SS.spef" \
  env SIGNOFF_MODE=func CORNER=SS SIGNOFF_DIR="$tree" REPORT_DIR="$out/flat_timing" PENDING="$out/pending" \
  timeout 10m sta -no_splash -exit checks/flat_timing.tcl
expect clock_skew_no_spef fail "^FAIL clock_skew phv_tile: missing .*no_spef/phv_tile/parasitics/SS.spef" \
  env VIEW=phv_tile SIGNOFF_DIR="$tree" REPORT_DIR="$out/clock_skew" PENDING="$out/pending" \
  timeout 10m sta -no_splash -exit checks/clock_skew.tcl

# Clock-gate Liberty for flat timing
# gates.lib holds one clock gate whose only conditional arc is off with SE at 1, so there is nothing to drop.
liberty=$out/clock_gates
mkdir -p "$liberty"
cat > "$liberty/gates.lib" <<'EOF'
library (gates) {
  cell (ICG) {
    clock_gating_integrated_cell : latch_posedge_precontrol;
    pin (GCLK) {
      direction : output;
      clock_gate_out_pin : true;
      timing () {
        related_pin : "CLK";
        timing_type : combinational_fall;
        when : "(!ENA * !SE)";
      }
      timing () {
        related_pin : "CLK";
        timing_sense : positive_unate;
      }
    }
    pin (CLK) {
      direction : input;
      clock_gate_clock_pin : true;
    }
    pin (ENA) {
      direction : input;
      clock_gate_enable_pin : true;
    }
    pin (SE) {
      direction : input;
      clock_gate_test_pin : true;
    }
  }
}
EOF
expect clock_gate_liberty_none fail "^FAIL clock_gate_liberty: .*gates.lib: no clock gate has a condition" \
  "$python" checks/clock_gate_liberty.py --out "$liberty/derived" "$liberty/gates.lib"
sed 's/"(!ENA \* !SE)"/"(ENA) + (!ENA * SE)"/' "$liberty/gates.lib" > "$liberty/stock.lib"
expect clock_gate_liberty_stock pass "^clock_gate_liberty: .*stock.lib: clock gates 1, conditions dropped 1" \
  "$python" checks/clock_gate_liberty.py --out "$liberty/derived" "$liberty/stock.lib"

# SLVT share
expect slvt_heavy fail "^FAIL slvt_share: worst 40.0%" \
  "$python" checks/slvt_share.py --pending "$out/pending" phv_tile=$cases/slvt_heavy.v
expect slvt_light pass "^PASS phv_tile: SLVT 20.0%" \
  "$python" checks/slvt_share.py --pending "$out/pending" phv_tile=$cases/slvt_light.v
head -c $(($(wc -c < $cases/slvt_light.v) / 2)) $cases/slvt_light.v > "$out/cut.v"
expect slvt_cut fail "^FAIL phv_tile: .*cut.v" \
  "$python" checks/slvt_share.py --pending "$out/pending" phv_tile="$out/cut.v"

# IR drop of the tile at every copy's alignment added to the top's
# report FOLDER LEVEL VDD VSS: a sign-off report that holds only the IR check's two drop items
report() {
  mkdir -p "$1"
  printf '{"top": "%s", "checks": {"ir": {"items": [%s, %s]}}}\n' "$2" \
    "{\"name\": \"drop/VDD\", \"text\": \"$3 % (at most 1.8), 7.6 mV at _1_ (1.0, 2.0)\"}" \
    "{\"name\": \"drop/VSS\", \"text\": \"$4 % (at most 1.8), 9.1 mV at _2_ (3.0, 4.0)\"}" > "$1/report.json"
}
ir=$out/ir_copies
vdd=(1.20 1.25 1.30 1.22 1.28 1.35 1.31 1.26)
vss=(1.40 1.52 1.61 1.76 1.58 1.49 1.66 1.45)
good=()
for copy in 0 1 2 3 4 5 6 7; do
  report "$ir/good/u_tile_$copy" phv_tile "${vdd[copy]}" "${vss[copy]}"
  good+=("u_tile_$copy=$ir/good/u_tile_$copy")
done
report "$ir/top" phv_top 0.55 0.60
report "$ir/over" phv_tile 1.97 1.50
report "$ir/garbled" phv_tile 1.20 n/a
mkdir -p "$ir/cut"
head -c 100 "$ir/good/u_tile_0/report.json" > "$ir/cut/report.json"
expect ir_sum_within pass "^PASS ir_sum: worst alignment u_tile_3, 2.36% on VSS at virus power, 2.95% at 1.25 times" \
  "$python" checks/ir_sum.py --pending "$out/pending" --top "$ir/top" "${good[@]}"
expect ir_sum_over fail "^FAIL ir_sum: worst alignment u_tile_5, 2.52% on VDD at virus power, 3.15% at 1.25 times" \
  "$python" checks/ir_sum.py --pending "$out/pending" --top "$ir/top" "${good[@]/#u_tile_5=*/u_tile_5=$ir/over}"
expect ir_sum_missing fail "^FAIL ir_sum: u_tile_2: .*nowhere: no such folder" \
  "$python" checks/ir_sum.py --pending "$out/pending" --top "$ir/top" "${good[@]/#u_tile_2=*/u_tile_2=$ir/nowhere}"
expect ir_sum_unnamed fail "^FAIL ir_sum: u_tile_7: no folder given" \
  "$python" checks/ir_sum.py --pending "$out/pending" --top "$ir/top" "${good[@]:0:7}"
expect ir_sum_garbled fail "^FAIL ir_sum: u_tile_4: .*drop/VSS can't be read" \
  "$python" checks/ir_sum.py --pending "$out/pending" --top "$ir/top" "${good[@]/#u_tile_4=*/u_tile_4=$ir/garbled}"
expect ir_sum_cut fail "^FAIL ir_sum: top: .*report.json: (Unterminated|Expecting)" \
  "$python" checks/ir_sum.py --pending "$out/pending" --top "$ir/cut" "${good[@]}"

# IR maps
expect ir_maps_cut fail "^FAIL phv_tile: .*VDD.voltage.csv: the last line is cut off" \
  "$python" checks/ir_maps.py --signoff $cases/ir_cut --levels phv_tile --out "$out/maps"
expect ir_maps_within pass "^phv_tile VSS: .*ir_phv_tile_VSS.png" \
  "$python" checks/ir_maps.py --signoff $cases/ir_within --levels phv_tile --out "$out/maps"

exit $status
