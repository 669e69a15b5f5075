#!/usr/bin/env bash
# usage: DESIGN=design.json checks/power_up.sh OUT_DIR
set -euo pipefail
out=${1:?output folder}
mkdir -p "$out"
fail() { echo "POWER_UP FAIL: $*"; exit 1; }
for tool in yosys iverilog vvp; do
  command -v "$tool" >/dev/null || fail "$tool missing"
done
[ -f "${DESIGN:-design.json}" ] || fail "no design ${DESIGN:-design.json}"

source checks/cell_models.sh
cell_models "$out" || fail "flop models not delayed"

source checks/elaborate.sh
elaborate_rtl "$out" "" || fail "elaboration"

iverilog -g2012 -o "$out/power_up.vvp" -s wqs_power_up_tb \
  "$out/rtl_elaborated.v" views/fakeram_256x64.v views/fakeregfile_128x64.v "${cells[@]}" \
  checks/power_up_tb.sv 2>"$out/compile.log" || { cat "$out/compile.log"; fail "compile"; }
status=0
timeout 600 vvp -n "$out/power_up.vvp" >"$out/power_up.log" 2>&1 || status=$?
cat "$out/power_up.log"
[ "$status" -ne 124 ] || fail "timeout"
[ "$status" -eq 0 ] || fail "simulation ended with status $status"
grep -q '^POWER_UP \(PASS\|FAIL\)' "$out/power_up.log" || fail "simulation ended without a verdict"
grep -q '^POWER_UP PASS' "$out/power_up.log"
