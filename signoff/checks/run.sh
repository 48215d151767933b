#!/usr/bin/env bash
# Sign-off of release 1.1's final layout, of release 1.2, its metal-only
# change, and of release 1.3, the metal-only change of release 1.2: the
# project's own checks on each, then the sign-off command on each. Run from
# make, which gives the commands and the build folders.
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

# Checks of one routed layout: clocks in each mode at each corner on the
# flow's extracted parasitics, approved cells and SLVT share, hand-off views,
# floorplan targets, and a scan shift through every chain
layout_checks() {
  local prefix=$1 layout=$2 views=$3 name
  mkdir -p "$out/$prefix"
  for mode in func shift; do
    for corner in ss ff; do
      log=$out/${prefix}clocks_${mode}_$corner.log
      LAYOUT_DIR=$layout CHECK_MODE=$mode CHECK_CORNER=$corner timeout 1800 openroad -exit -no_splash \
        signoff/checks/clocks.tcl > "$log" 2>&1
      collect ${prefix}clocks/$mode/$corner "$log" $? "$prefix"
      grep -E '^INFO ' "$log" | sed "s#^#$prefix#" >> "$out/notes.txt"
    done
  done

  log=$out/${prefix}cells.log
  timeout 600 tclsh signoff/checks/cells.tcl "$layout/final.v" "$CELLS_DIR" > "$log" 2>&1
  collect ${prefix}cells "$log" $? "$prefix"

  log=$out/${prefix}views.log
  timeout 600 tclsh signoff/checks/views.tcl "$views" "$layout/final.def" > "$log" 2>&1
  collect ${prefix}views "$log" $? "$prefix"

  log=$out/${prefix}floorplan.log
  LAYOUT_DIR=$layout CHECK_STAGE=final timeout 1800 $PNR_CMD flow/check_floorplan.tcl > "$log" 2>&1
  collect ${prefix}floorplan "$log" $? "${prefix}floorplan/"

  log=$out/${prefix}scan_shift.log
  name=${prefix}scan/shift
  if timeout 600 tclsh signoff/checks/scan_shift.tcl "$layout/final.v" "$views/csidma_scan.txt" \
       "$out/${prefix}scan" > "$log" 2>&1 &&
     timeout 3600 $SCAN_SIM_CMD "$out/${prefix}scan/scan_shift_tb.sv" "$out/${prefix}scan/cells.v" "$layout/final.v" \
       rtl/macros/*.v >> "$log" 2>&1 &&
     grep -q '^scan_shift: PASS' "$log"; then
    echo "PASS $name $(grep '^scan_shift: PASS' "$log")" >> "$results"
  else
    echo "FAIL $name see $log" >> "$results"
  fi
}

# Release 1.1, whose sign-off runs beside the change's stage and checks
signoff run signoff/csidma.toml -j "$THREADS" ${SIGNOFF_RECORD:+--record} ${SIGNOFF_RELEASE:+--release} \
  > "$out/signoff.log" 2>&1 &
release_signoff=$!
layout_checks "" "$LAYOUT_DIR" "$BUILD/views"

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

# Release 1.2: the stage, its views, the same layout checks, the stop and
# restart cases on the patched RTL and on release 1.1's RTL (where the
# listed ones must fail), and the patch tool's own test
eco=$BUILD/eco_metal
log=$out/eco.log
if timeout 3600 make --no-print-directory BUILD="$BUILD" THREADS="$THREADS" eco-metal eco-views \
     $eco/design.json > "$log" 2>&1; then
  echo "PASS eco/stage $(grep -h '^flow: .* spares reconnected' "$log")" >> "$results"
else
  echo "FAIL eco/stage see $log" >> "$results"
fi
# Both runs write runs/signoff.csv when recording, so they then take turns
if [ -n "${SIGNOFF_RECORD:-}" ]; then
  wait $release_signoff
fi
signoff run signoff/csidma_eco.toml -j "$THREADS" ${SIGNOFF_RECORD:+--record} ${SIGNOFF_RELEASE:+--release} \
  > "$out/signoff_eco.log" 2>&1 &
change_signoff=$!
layout_checks eco/ "$eco/layout" "$eco/views"

log=$out/eco_cases.log
if timeout 1800 make --no-print-directory BUILD="$BUILD" eco-cases > "$log" 2>&1; then
  echo "PASS eco/cases $(grep -h '^stop_cases:' "$log")" >> "$results"
else
  echo "FAIL eco/cases see $log" >> "$results"
fi
# Release 1.1 gets these cases wrong; restart_reads passes there too
failing_on_1_1="held_read reset_drain restart_chunk restart_line restart_record"
log=$out/eco_cases_1_1.log
STOP_CASES_WORK=$eco/cases_1_1 timeout 1800 bash tests/eco/stop_cases.sh rtl "$eco/tb" > "$log" 2>&1
caught=$(grep -E '^CASE [a-z_]+ FAIL' "$log" | awk '{ print $2 }' | sort | tr '\n' ' ')
if [ "$caught" = "$(echo $failing_on_1_1 | tr ' ' '\n' | sort | tr '\n' ' ')" ]; then
  echo "PASS eco/cases_on_1_1 fail on release 1.1: $caught" >> "$results"
else
  echo "FAIL eco/cases_on_1_1 failing on release 1.1: ${caught:-none}, expected $failing_on_1_1" >> "$results"
fi

log=$out/eco_hold_test.log
if timeout 3600 make --no-print-directory BUILD="$BUILD" THREADS="$THREADS" eco-hold-test > "$log" 2>&1; then
  echo "PASS eco/hold_repair $(grep -h '^flow: hold repair done' "$log")" >> "$results"
else
  echo "FAIL eco/hold_repair see $log" >> "$results"
fi
log=$out/eco_setup_test.log
if timeout 3600 make --no-print-directory BUILD="$BUILD" THREADS="$THREADS" eco-setup-test > "$log" 2>&1; then
  echo "PASS eco/setup_repair $(grep -h '^flow: setup repair done' "$log")" >> "$results"
else
  echo "FAIL eco/setup_repair see $log" >> "$results"
fi
log=$out/eco_patch_check.log
if timeout 1800 env CELLS_DIR="$CELLS_DIR" bash tests/eco_patch_check.sh "$BUILD/views/csidma.v" \
    "$eco/synth/csidma.v" "$out/eco_patch" > "$log" 2>&1; then
  echo "PASS eco/patch_check $(tail -1 "$log")" >> "$results"
else
  echo "FAIL eco/patch_check see $log" >> "$results"
fi

# Release 1.3: the stage on release 1.2's database, its views, the same
# layout checks, slew against the flow's aim, the receive reset cases on
# release 1.3's RTL and on release 1.2's (where the listed ones must fail)
r13=$BUILD/eco_1_3
log=$out/eco13.log
if timeout 3600 make --no-print-directory BUILD="$BUILD" THREADS="$THREADS" r13-metal r13-views \
     $r13/design.json > "$log" 2>&1 &&
   grep -q '^flow: slew repair done after [0-9]* rounds, 0 nets over' "$log"; then
  echo "PASS eco13/stage $(grep -h '^flow: .* spares reconnected' "$log")" >> "$results"
else
  echo "FAIL eco13/stage see $log" >> "$results"
fi
# One sign-off took up to 37 GB beside the checks, so release 1.3's waits
# for release 1.1's, and when recording for release 1.2's as well
wait $release_signoff
if [ -n "${SIGNOFF_RECORD:-}" ]; then
  wait $change_signoff
fi
signoff run signoff/csidma_1_3.toml -j "$THREADS" ${SIGNOFF_RECORD:+--record} ${SIGNOFF_RELEASE:+--release} \
  > "$out/signoff_1_3.log" 2>&1 &
r13_signoff=$!
layout_checks eco13/ "$r13/layout" "$r13/views"

for mode in func shift; do
  for corner in ss ff; do
    log=$out/eco13/slew_${mode}_$corner.log
    LAYOUT_DIR=$r13/layout CHECK_MODE=$mode CHECK_CORNER=$corner timeout 1800 openroad -exit -no_splash \
      signoff/checks/slew_aim.tcl > "$log" 2>&1
    collect eco13/slew/$mode/$corner "$log" $? eco13/
  done
done
# Release 1.2 has pins over the aim, so the check must fail there
log=$out/eco/slew_func_ss.log
LAYOUT_DIR=$eco/layout CHECK_MODE=func CHECK_CORNER=ss timeout 1800 openroad -exit -no_splash \
  signoff/checks/slew_aim.tcl > "$log" 2>&1
if grep -q '^FAIL slew/func/ss [0-9]* pins over the aim' "$log"; then
  echo "PASS eco13/slew_aim_fails_on_1_2 $(grep -h '^FAIL slew' "$log" | cut -c1-120)" >> "$results"
else
  echo "FAIL eco13/slew_aim_fails_on_1_2 see $log" >> "$results"
fi

log=$out/eco13_cases.log
if timeout 1800 make --no-print-directory BUILD="$BUILD" r13-cases > "$log" 2>&1; then
  echo "PASS eco13/cases $(grep -h '^receive_cases:\|^stop_cases:' "$log" | tr '\n' ' ')" >> "$results"
else
  echo "FAIL eco13/cases see $log" >> "$results"
fi
# Release 1.2 gets these cases wrong
failing_on_1_2="drops_quiet rx_backlog rx_backlog_cut rx_drops rx_line_words rx_offsets stop_ecc"
log=$out/eco13_cases_1_2.log
RECEIVE_CASES_WORK=$r13/cases_1_2 timeout 1800 bash tests/eco/receive_cases.sh "$eco/rtl" "$r13/tb" > "$log" 2>&1
caught=$(grep -E '^CASE [a-z_0-9]+ FAIL' "$log" | awk '{ print $2 }' | sort | tr '\n' ' ')
if [ "$caught" = "$(echo $failing_on_1_2 | tr ' ' '\n' | sort | tr '\n' ' ')" ]; then
  echo "PASS eco13/cases_on_1_2 fail on release 1.2: $caught" >> "$results"
else
  echo "FAIL eco13/cases_on_1_2 failing on release 1.2: ${caught:-none}, expected $failing_on_1_2" >> "$results"
fi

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

# The sign-off command on the three releases. SIGNOFF_RECORD=1 renews their
# rows of runs/signoff.csv, and SIGNOFF_RELEASE=1 applies the release bars.
wait $release_signoff $change_signoff $r13_signoff
for log in "$out/signoff.log" "$out/signoff_eco.log" "$out/signoff_1_3.log"; do
  grep -E '^(PASS|FAIL|ERROR|OPEN|N/A) ' "$log" | cut -c1-160
  verdict=$(tail -1 "$log")
  echo "$verdict"
  case $verdict in
    "SIGNOFF PASS"*|"SIGNOFF OPEN"*) ;;
    *) failed=$((failed + 1)) ;;
  esac
done

echo "checks: $passed passed, $failed failed, $waived pending"
[ "$failed" -eq 0 ]
