#!/bin/bash
set -euo pipefail

session() {
  local script=$1 input=$2 log=$3 start=$SECONDS status=0
  STAGE_IN=$input openroad -no_init -exit -threads "$THREADS" "$FLOW_DIR/$script" > "$log" 2>&1 || status=$?
  grep "^eco:" "$log" || true
  echo "eco: $script on $input took $((SECONDS - start)) s, exit status $status"
  if [ $status -ne 0 ]; then
    tail -20 "$log"
  fi
  return $status
}

# slack of the routed database, setup at SS and hold at FF, one corner a session as sign-off times them
report_modes() {
  local input=$1 prefix=$2
  CORNERS=slow REPORT_NAME=${prefix}_func_slow session eco_report.tcl "$input" ${prefix}_func_slow.log
  local pids=() status=0
  for run in func:fast capture:slow capture:fast shift:slow shift:fast; do
    if [ "$prefix" = 5_3_eco_before ] && [ "${run%:*}" != func ]; then
      continue
    fi
    local mode=${run%:*} corner=${run#*:}
    SDC_FILE=$FLOW_DIR/../constraints/$mode.sdc CORNERS=$corner SPEF=${prefix}_func_slow.spef \
      REPORT_NAME=${prefix}_${mode}_$corner THREADS=2 session eco_report.tcl "$input" ${prefix}_${mode}_$corner.log &
    pids+=($!)
  done
  for pid in "${pids[@]}"; do
    wait "$pid" || status=1
  done
  return $status
}

# worst hold of a mode at FF from its report line
hold_slack() {
  local line
  line=$(grep "^eco: .* fast hold worst" "$1") || { echo "eco: no hold line in $1" >&2; return 1; }
  line=$(echo "$line" | sed -n 's/.* worst \(-\?[0-9.]*\) ps.*/\1/p')
  [ -n "$line" ] || { echo "eco: unparsed hold line in $1" >&2; return 1; }
  echo "$line"
}

report_modes 5_route.odb 5_3_eco_before

# setup by threshold swaps, kept wires
# the session loads the slow corner alone, as sign-off's setup check does. the port budgets count from the
# register nearest the clock's mean arrival, and with both corners loaded the SDC chose another register than
# sign-off did: on run R15 the flow read +6.4 ps of setup where sign-off read -21.4 ps on rel_ready, 28 ps apart
CORNERS=slow SPEF=5_3_eco_before_func_slow.spef session eco.tcl 5_route.odb 5_3_eco_swaps.log

# hold, slew and capacitance under func, new cells legalized and their nets unwired. both corners are loaded,
# so that the hold buffers keep setup at SS. on run R29 this repair at FF alone put buffers on rel_ready's
# paths and took setup from -31.3 to -106.8 ps; with both loaded (run R31) setup ended at +1.5 ps
CORNERS="slow fast" SPEF=5_3_eco_before_func_slow.spef SIZES=5_3_eco_sizes.txt STAGE_OUT=5_3_eco_placed.odb \
  session eco_repair.tcl 5_3_eco_swapped.odb 5_3_eco_repair.log

# detailed route
# a pin without an access point stops the router (DRT-1231), also on nets that the edits never touched. the
# wires of those pins' nets are dropped too and the route is run again
route() {
  local input=$1 name=$2
  rm -f 5_3_eco_reroute.txt
  for attempt in 1 2 3; do
    if session eco_route.tcl "$input" ${name}_$attempt.log; then
      return 0
    fi
    pins=$(grep -o "DRT-1231\] Pin [^ ]*" ${name}_$attempt.log | awk '{print $3}' | sort -u || true)
    if [ -z "$pins" ] || [ $attempt -eq 3 ]; then
      return 1
    fi
    echo "eco: $(echo "$pins" | wc -l) pins without access on attempt $attempt"
    echo "$pins" >> 5_3_eco_reroute.txt
  done
}
route 5_3_eco_placed.odb 5_3_eco_route

# slack after the edits in every mode
report_modes 5_3_eco.odb 5_3_eco_after

# another round of repair on the routed database, under one mode's constraints. a hold round under func
# loads both corners, as the first repair does, and one under a test mode keeps off the nets of func's
# near-critical setup paths
repair_round() {
  local mode=$1 corner=$2 corners=$2 protected=""
  if [ "$corner" = fast ] && [ "$mode" = func ]; then
    corners="slow fast"
  elif [ "$corner" = fast ]; then
    protected=5_3_eco_after_func_slow_critical_nets.txt
    [ -s $protected ] || { echo "eco: no list of func's critical nets"; return 1; }
  fi
  CORNERS="$corners" PROTECTED_NETS=$protected SDC_FILE=$FLOW_DIR/../constraints/$mode.sdc SPEF=5_3_eco_after_func_slow.spef \
    STAGE_OUT=5_3_eco_placed_${mode}_$corner.odb session eco_repair.tcl 5_3_eco.odb 5_3_eco_repair_${mode}_$corner.log
  route 5_3_eco_placed_${mode}_$corner.odb 5_3_eco_route_${mode}_$corner
  report_modes 5_3_eco.odb 5_3_eco_after
}

# slew and capacitance at SS, which the hold buffers placed at FF can push over their limits
line=$(grep "^eco: 5_3_eco_after_func_slow .* slew and capacitance violations" 5_3_eco_after_func_slow.log)
violations=${line##* }
[[ $violations =~ ^[0-9]+$ ]] || { echo "eco: unparsed line: $line"; exit 1; }
if [ "$violations" -gt 0 ]; then
  echo "eco: $violations slew and capacitance violations at SS, repaired at SS"
  repair_round func slow
fi

# hold at FF in every mode after the last edit. the slew round can take func hold below zero again, as
# it can a test mode's, so a mode that misses is repaired under its own constraints and every mode is read again
for mode in func shift capture; do
  slack=$(hold_slack 5_3_eco_after_${mode}_fast.rpt)
  if awk -v slack="$slack" 'BEGIN { exit !(slack < 0) }'; then
    echo "eco: $mode hold at FF is $slack ps, repaired under $mode"
    repair_round $mode fast
  fi
done
for mode in func capture shift; do
  slack=$(hold_slack 5_3_eco_after_${mode}_fast.rpt)
  echo "eco: $mode hold at FF after the last edit $slack ps"
  if awk -v slack="$slack" 'BEGIN { exit !(slack < 0) }'; then
    exit 1
  fi
done
