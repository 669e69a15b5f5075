#!/usr/bin/env bash
# usage: checks/capture_protocol.sh OUT_DIR [NETLIST]
# a netlist run compares its strobes with those of the rtl run in the same OUT_DIR, so the rtl runs first
set -uo pipefail
out=${1:?output folder}
netlist=${2:-}

fail() {
  echo "capture_protocol: FAIL $*"
  exit 1
}

mkdir -p "$out" || fail "cannot make $out"
for tool in iverilog vvp yosys timeout python3; do
  command -v $tool >/dev/null || fail "$tool missing"
done
[ -d "${FLOW_HOME:-}/platforms/asap7" ] || fail "no asap7 platform under FLOW_HOME"

source checks/cell_models.sh
cell_models "$out" || fail "flop models not delayed"

# design source
# only the bit-wise muxes are mapped to gates, because a fully mapped design takes icarus half a minute to compile
if [ -z "$netlist" ]; then
  side=rtl
  source checks/elaborate.sh
  elaborate_rtl "$out" 't:$bwmux' || fail "rtl elaboration, see $out/elaborate.log"
  source_file=$out/rtl_elaborated.v
else
  side=netlist
  [ -f "$netlist" ] || fail "no netlist $netlist"
  [ -f "$out/strobes_rtl.log" ] || fail "no rtl strobe log in $out, run the rtl first"
  source_file=$netlist
fi

rm -f "$out/strobes_$side.log"
timeout 1200 iverilog -g2012 -o "$out/capture_$side.vvp" -s capture_tb \
  "$source_file" views/fakeram_256x64.v views/fakeregfile_128x64.v "${cells[@]}" \
  checks/capture_tb.sv 2>"$out/compile_$side.log" || { tail -20 "$out/compile_$side.log"; fail "compile of the $side"; }

# protocol run, then the variants with one ring input or scan_en an edge early
run() {
  local name=$1
  shift
  local log=$out/${name}_$side.log
  local status=0
  timeout 600 vvp -n "$out/capture_$side.vvp" +strobe_log="$out/strobes_${name}_$side.log" "$@" >"$log" 2>&1 || status=$?
  [ $status -ne 124 ] || fail "$name run on the $side timed out"
  verdict=$(grep '^CAPTURE \(PASS\|FAIL\)' "$log" | tail -1)
  [ -n "$verdict" ] || { tail -20 "$log"; fail "$name run on the $side ended without a verdict"; }
}

run protocol
case $verdict in
  "CAPTURE PASS"*) ;;
  *) grep '^A[12] error\|^check failed' "$out/protocol_$side.log" | head -20; fail "protocol run on the $side: $verdict" ;;
esac
cp "$out/strobes_protocol_$side.log" "$out/strobes_$side.log"

run early +early_ring_input
grep '^A1 error' "$out/early_$side.log" | head -5 | sed 's/^/expected in the early variant: /'
case $verdict in
  "CAPTURE FAIL: A1 "[1-9]*) ;;
  *) fail "early variant on the $side did not fire A1: $verdict" ;;
esac

run early_scan +early_scan_enable
grep '^A1 error: scan_en' "$out/early_scan_$side.log" | head -5 | sed 's/^/expected in the early scan variant: /'
grep -q '^A1 error: scan_en' "$out/early_scan_$side.log" || fail "early scan variant on the $side did not fire A1 on scan_en: $verdict"

# scan_out is logged but left out of the comparison. the rtl drives it low, while in the netlist it gives the
# chain ends, and most of those are flops without reset that this stimulus never loads
if [ "$side" = netlist ]; then
  grep -v ' scan_out ' "$out/strobes_rtl.log" >"$out/ring_strobes_rtl.log"
  grep -v ' scan_out ' "$out/strobes_netlist.log" >"$out/ring_strobes_netlist.log"
  [ -s "$out/ring_strobes_rtl.log" ] || fail "empty rtl strobe log"
  if ! diff "$out/ring_strobes_rtl.log" "$out/ring_strobes_netlist.log" >"$out/strobes.diff"; then
    head -10 "$out/strobes.diff"
    fail "netlist strobes differ from the rtl, $(grep -c '^<' "$out/strobes.diff") lines, see $out/strobes.diff"
  fi
  lines=$(wc -l <"$out/ring_strobes_rtl.log")
  echo "capture_protocol: PASS netlist, protocol run passed, both early variants fired A1, $lines ring strobe lines equal to the rtl"
else
  echo "capture_protocol: PASS rtl, protocol run passed, both early variants fired A1"
fi
