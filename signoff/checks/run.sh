#!/usr/bin/env bash
# Sign-off of the final layout: the project's own checks, then the sign-off
# command. Run from make, which gives the commands and the build folders.
# Fails on any own item that signoff/pending does not list, and on any
# verdict of the sign-off command but PASS or OPEN.
set -u
cd "$(dirname "$0")/../.."
: "${PNR_CMD:?run from make}" "${SCAN_SIM_CMD:?run from make}" "${BUILD:?run from make}"
: "${LAYOUT_DIR:?run from make}" "${CELLS_DIR:?run from make}" "${THREADS:=8}"

out=$BUILD/checks
rm -rf "$out" && mkdir -p "$out"
results=$out/results.txt
: > "$results"

# PASS or FAIL lines of a check, or one FAIL line if it did not finish
collect() {
  local name=$1 log=$2 status=$3 prefix=${4:-}
  local lines
  lines=$(grep -E '^(PASS|FAIL) ' "$log" | sed -E "s#^(PASS|FAIL) #\1 $prefix#")
  if [ -z "$lines" ] || ! grep -qE '[0-9]+ passed, [0-9]+ failed' "$log" || [ "$status" -gt 1 ]; then
    echo "FAIL $name/ran exit $status, see $log" >> "$results"
  fi
  [ -n "$lines" ] && echo "$lines" >> "$results"
  return 0
}

# Clocks, each mode at each corner, on the flow's extracted parasitics
for mode in func shift; do
  for corner in ss ff; do
    log=$out/clocks_${mode}_$corner.log
    CHECK_MODE=$mode CHECK_CORNER=$corner timeout 1800 openroad -exit -no_splash \
      signoff/checks/clocks.tcl > "$log" 2>&1
    collect clocks/$mode/$corner "$log" $?
    grep -E '^INFO ' "$log" >> "$out/notes.txt"
  done
done

# Approved cells and SLVT share of the routed netlist
log=$out/cells.log
timeout 600 tclsh signoff/checks/cells.tcl "$LAYOUT_DIR/final.v" "$CELLS_DIR" > "$log" 2>&1
collect cells "$log" $?

# Hand-off views against the routed netlist and the die
log=$out/views.log
timeout 600 tclsh signoff/checks/views.tcl "$BUILD/views" "$LAYOUT_DIR/final.def" > "$log" 2>&1
collect views "$log" $?

# Outline, utilization, keep-outs, pins, layers and chains of the final database
log=$out/floorplan.log
CHECK_STAGE=final timeout 1800 $PNR_CMD flow/check_floorplan.tcl > "$log" 2>&1
collect floorplan "$log" $? floorplan/

# Scan shift through every chain of the routed netlist, as the scan chain
# view describes them
log=$out/scan_shift.log
if timeout 600 tclsh signoff/checks/scan_shift.tcl "$LAYOUT_DIR/final.v" "$BUILD/views/csidma_scan.txt" "$out/scan" > "$log" 2>&1 &&
   timeout 3600 $SCAN_SIM_CMD "$out/scan/scan_shift_tb.sv" "$out/scan/cells.v" "$LAYOUT_DIR/final.v" \
     rtl/macros/*.v >> "$log" 2>&1 &&
   grep -q '^scan_shift: PASS' "$log"; then
  echo "PASS scan/shift $(grep '^scan_shift: PASS' "$log")" >> "$results"
else
  echo "FAIL scan/shift see $log" >> "$results"
fi

# Four-state reset simulation of the RTL, and the broken copies it must catch
log=$out/reset_sim.log
mkdir -p "$out/sim"
if timeout 1800 make --no-print-directory SIM_BUILD="$out/sim" sim-reset sim-reset-bad > "$log" 2>&1; then
  echo "PASS reset/four_state $(grep -m1 '^reset_x: PASS' "$log"), $(grep -c ' caught$' "$log") broken copies caught" >> "$results"
else
  echo "FAIL reset/four_state see $log" >> "$results"
fi

# Ready-to-header bound of egress, unit bench on three seeds and late credits
log=$out/egress_latency.log
if timeout 1800 sh tests/egress_latency.sh "$out/egress_latency" > "$log" 2>&1; then
  echo "PASS egress/ready_to_header $(grep -m1 '^ok   seed' "$log" | cut -d: -f2-)" >> "$results"
else
  echo "FAIL egress/ready_to_header see $log" >> "$results"
fi

# Unit benches, side by side, each with the broken copies it must catch
for unit in buffer addr frontend desc; do
  case $unit in
    buffer) bench=tests/buffer_units.sh ;;
    *) bench=tests/$unit/run.sh ;;
  esac
  timeout 1800 bash "$bench" "$out/units/$unit" > "$out/unit_$unit.log" 2>&1 &
  eval "pid_$unit=\$!"
done
for unit in buffer addr frontend desc; do
  eval "wait \$pid_$unit"
  if [ $? -eq 0 ]; then
    echo "PASS units/$unit" >> "$results"
  else
    echo "FAIL units/$unit see $out/unit_$unit.log" >> "$results"
  fi
done

# Decap count and capacitance, reported with no target to meet
log=$out/decap.log
if timeout 900 make --no-print-directory BUILD="$BUILD" THREADS="$THREADS" decap-report > "$log" 2>&1; then
  echo "PASS decap/report $(grep -h '^decap: [0-9]' "$log")" >> "$results"
else
  echo "FAIL decap/report see $log" >> "$results"
fi

# Metal-only change rehearsed on the routed database: the stage, the
# change's testbench and the sign-off checks that such a change must pass,
# each check a line of its own
log=$out/eco.log
if timeout 3600 make --no-print-directory BUILD="$BUILD" THREADS="$THREADS" eco-metal eco-bench > "$log" 2>&1; then
  echo "PASS eco/stage $(grep -h '^flow: .* spares reconnected' "$log")" >> "$results"
  echo "PASS eco/bench $(grep -c '^ECO_BENCH PASS' "$log") runs" >> "$results"
else
  echo "FAIL eco/stage see $log" >> "$results"
fi
log=$out/eco_hold_test.log
if timeout 1800 make --no-print-directory BUILD="$BUILD" THREADS="$THREADS" eco-hold-test > "$log" 2>&1; then
  echo "PASS eco/hold_repair $(grep -h '^flow: hold repair done' "$log")" >> "$results"
else
  echo "FAIL eco/hold_repair see $log" >> "$results"
fi
log=$out/eco_patch_check.log
if timeout 1800 env CELLS_DIR="$CELLS_DIR" bash tests/eco_patch_check.sh "$BUILD/views/csidma.v" \
    "$BUILD/eco_metal/synth/csidma.v" "$out/eco_patch" > "$log" 2>&1; then
  echo "PASS eco/patch_check $(tail -1 "$log")" >> "$results"
else
  echo "FAIL eco/patch_check see $log" >> "$results"
fi
log=$out/eco_signoff.log
timeout 7200 make --no-print-directory BUILD="$BUILD" THREADS="$THREADS" eco-signoff > "$log" 2>&1
for check in frozen equiv rtl slack electrical routing drc; do
  line=$(grep -E "^(PASS|FAIL|ERROR|N/A) +$check " "$log" | head -1)
  case $line in
    PASS*) echo "PASS eco/signoff/$check $(echo "$line" | cut -c1-120)" >> "$results" ;;
    *) echo "FAIL eco/signoff/$check ${line:-no verdict, see $log}" >> "$results" ;;
  esac
done

# Judge the own items against the pending list
pending=$(grep -vE '^\s*(#|$)' signoff/pending 2>/dev/null | awk '{print $1}' | grep -v ':' || true)
failed=0
waived=0
while read -r verdict name rest; do
  [ "$verdict" = FAIL ] || continue
  listed=0
  for key in $pending; do
    # shellcheck disable=SC2053
    [[ $name == $key ]] && listed=1
  done
  if [ "$listed" -eq 1 ]; then
    waived=$((waived + 1))
    echo "PENDING $name $rest"
  else
    failed=$((failed + 1))
    echo "FAIL $name $rest"
  fi
done < "$results"
passed=$(grep -c '^PASS ' "$results")

# The sign-off command, in full. SIGNOFF_RECORD=1 renews runs/signoff.csv,
# and SIGNOFF_RELEASE=1 applies the release bars.
signoff run signoff/csidma.toml -j "$THREADS" ${SIGNOFF_RECORD:+--record} ${SIGNOFF_RELEASE:+--release} \
  > "$out/signoff.log" 2>&1
verdict=$(tail -1 "$out/signoff.log")
grep -E '^(PASS|FAIL|ERROR|OPEN|N/A) ' "$out/signoff.log" | cut -c1-160
echo "$verdict"

echo "checks: $passed passed, $failed failed, $waived pending"
case $verdict in
  "SIGNOFF PASS"*|"SIGNOFF OPEN"*) ;;
  *) failed=$((failed + 1)) ;;
esac
[ "$failed" -eq 0 ]
