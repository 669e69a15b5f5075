#!/usr/bin/env bash
# usage: checks/reset_xcheck.sh OUT_DIR [NETLIST]
set -euo pipefail
out=${1:?output folder}
netlist=${2:-}
mkdir -p "$out"
command -v iverilog >/dev/null || { echo "XCHECK FAIL: iverilog missing"; exit 1; }

stdcell=$FLOW_HOME/platforms/asap7/verilog/stdcell
cells=()
for flavour in R L SL; do
  for model in "$stdcell"/asap7sc7p5t_*_RVT_TT_*.v; do
    copy=$out/$(basename "$model" .v)_$flavour.v
    sed -e "s/_ASAP7_75t_R\b/_ASAP7_75t_$flavour/g" "$model" >"$copy"
    cells+=("$copy")
  done
done

if [ -z "$netlist" ]; then
  source checks/elaborate.sh
  elaborate_rtl "$out" "" || { echo "XCHECK FAIL: elaboration"; exit 1; }
  sources=("$out/rtl_elaborated.v")
else
  sources=("$netlist")
fi

iverilog -g2012 -o "$out/xcheck.vvp" -s wqs_reset_xcheck_tb \
  "${sources[@]}" views/fakeram_256x64.v views/fakeregfile_128x64.v "${cells[@]}" \
  checks/reset_xcheck_tb.sv 2>"$out/compile.log" || { cat "$out/compile.log"; echo "XCHECK FAIL: compile"; exit 1; }
timeout 600 vvp -n "$out/xcheck.vvp" >"$out/xcheck.log" 2>&1 || true
cat "$out/xcheck.log"
grep -q '^XCHECK PASS' "$out/xcheck.log"
