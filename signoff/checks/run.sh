#!/usr/bin/env bash
# Sign-off of the release's final layout and of the metal-only change
# rehearsed on it: the project's own checks, then the sign-off command. Run
# from make, which gives the commands and the build folders.
# Fails on any own item that signoff/pending does not list, on any verdict
# of the sign-off command on the release but PASS or OPEN, and on any but
# PASS on the rehearsal.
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

# The release, whose sign-off runs beside the checks
signoff run signoff/csidma.toml -j "$THREADS" ${SIGNOFF_RECORD:+--record} ${SIGNOFF_RELEASE:+--release} \
  > "$out/signoff.log" 2>&1 &
release_signoff=$!
layout_checks "" "$LAYOUT_DIR" "$BUILD/views"

# Slew of every pin against the flow's aim, under sign-off's limit
for mode in func shift; do
  for corner in ss ff; do
    log=$out/slew_${mode}_$corner.log
    LAYOUT_DIR=$LAYOUT_DIR CHECK_MODE=$mode CHECK_CORNER=$corner timeout 1800 openroad -exit -no_splash \
      signoff/checks/slew_aim.tcl > "$log" 2>&1
    collect slew/$mode/$corner "$log" $?
  done
done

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

# The bench's named cases, each alone at each seed, on the RTL, and on
# release 2.0's RTL (the RTL of commit 623be37), where the cases of the
# faults mended after 2.0 must fail at every seed and every other case must
# pass. That RTL has no csiN_sop and its address generator no lanes, so the
# bench is built without them.
case_seeds="1 2 3"
log=$out/cases.log
if timeout 3600 make --no-print-directory BUILD="$BUILD" CASE_SEEDS="$case_seeds" cases > "$log" 2>&1; then
  echo "PASS cases/all $(grep -h '^bench_cases:' "$log")" >> "$results"
else
  echo "FAIL cases/all $(grep -h '^bench_cases:' "$log" || echo 'no summary'), see $log" >> "$results"
fi
# Frame events at the interface's packet spacing, frame starts that wait
# for the address generator, packets taken at sop alone (and a receive reset
# around the sop that cuts a line), a stop in a frame's last line, and the
# second read after an error completion (design review R29). Then three
# frame starts on one channel with no frame end, and short lines and empty
# frames at the packet spacing, which the address generator's lanes mended,
# the frame starts with no frame end at 16 phases of rx_clk, and the storm
# of frame starts, which fails on the RTL too, as its listed miss. The
# errors run sends frame ends and starts of every channel at the packet
# spacing in its case errors_length, and overflows there too.
failing_on_2_0="boundary_channels boundary_closes boundary_ports boundary_starts ecc_gap empty_frames empty_frames_run
  error_held_read errors rx_release short_lines short_lines_sweep sop_cut sop_reset start_stop_waiting
  starts_behind_close starts_no_end starts_no_end_phases starts_no_end_run starts_storm stop_last_line"
expected=$(echo $failing_on_2_0 | tr ' ' '\n' | sort | paste -sd ' ')
log=$out/cases_2_0.log
: > "$log"
rm -rf "$out/rtl_2_0" && mkdir -p "$out/rtl_2_0"
if git archive 623be37 rtl | tar -x -C "$out/rtl_2_0"; then
  BENCH_CASES_NO_SOP=1 BENCH_CASES_NO_LANES=1 BENCH_CASES_MISSES=none BENCH_CASES_WORK=$BUILD/cases_2_0 \
    BENCH_CASES_SEEDS="$case_seeds" \
    timeout 3600 bash tests/bench_cases.sh "$out/rtl_2_0/rtl" tb > "$log" 2>&1
fi
wrong=""
for seed in $case_seeds; do
  caught=$(grep -E "^CASE [a-z_0-9]+ seed $seed (FAIL|MISS)" "$log" | grep -v ' FAIL no verdict' | awk '{ print $2 }' \
    | sort | paste -sd ' ')
  unjudged=$(grep -cE "^CASE [a-z_0-9]+ seed $seed FAIL no verdict" "$log")
  if [ "$caught" != "$expected" ] || [ "$unjudged" -gt 0 ]; then
    wrong="$wrong seed $seed: ${caught:-none} ($unjudged without a verdict);"
  fi
done
if [ -z "$wrong" ]; then
  echo "PASS cases/on_2_0 fail on release 2.0 at seeds $case_seeds: $expected" >> "$results"
else
  echo "FAIL cases/on_2_0 failing on release 2.0 at${wrong%;}, expected $expected at every seed" >> "$results"
fi

# The RTL of commit b7fef57 lost frame starts with no frame end at some
# phases of rx_clk against core_clk only, because a frame start wrote the
# context RAM twice. starts_no_end_phases must fail there at every seed with
# its own verdict, so that the case keeps the fault in reach.
phase_rtl=b7fef57
log=$out/cases_$phase_rtl.log
: > "$log"
rm -rf "$out/rtl_$phase_rtl" && mkdir -p "$out/rtl_$phase_rtl"
if git archive $phase_rtl rtl | tar -x -C "$out/rtl_$phase_rtl"; then
  BENCH_CASES_MISSES=none BENCH_CASES_WORK=$BUILD/cases_$phase_rtl BENCH_CASES_SEEDS="$case_seeds" \
    timeout 1800 bash tests/bench_cases.sh "$out/rtl_$phase_rtl/rtl" tb starts_no_end_phases >> "$log" 2>&1
fi
failed_seeds=$(grep -E '^CASE starts_no_end_phases seed [0-9]+ FAIL ' "$log" | grep -v ' FAIL no verdict' \
  | awk '{ print $4 }' | paste -sd ' ')
rounds=""
for seed in $case_seeds; do
  rounds="$rounds seed $seed:$(sed -n 's/^NOTE .*: starts_no_end_phases: rounds passed://p' \
    "$BUILD/cases_$phase_rtl/starts_no_end_phases.seed$seed.log" 2> /dev/null);"
done
if [ "$failed_seeds" = "$(echo $case_seeds)" ]; then
  echo "PASS cases/on_b7fef57 starts_no_end_phases fails on the RTL of commit $phase_rtl at seeds $failed_seeds;" \
    "rounds passed,${rounds%;}" >> "$results"
else
  echo "FAIL cases/on_b7fef57 starts_no_end_phases on the RTL of commit $phase_rtl failed with a verdict at seeds" \
    "${failed_seeds:-none}, expected $case_seeds, see $log" >> "$results"
fi

# Bench mutants: each patch under tests/cases/bench_mutants breaks a copy of
# the RTL, and the case of its "case:" line must fail at every seed with the
# text of its "expect:" line. The list of misses is for the RTL as written,
# so it is taken off here.
seed_count=$(echo $case_seeds | wc -w)
for patch in tests/cases/bench_mutants/*.patch; do
  name=$(basename "$patch" .patch)
  target=$(sed -n 's/^case: //p' "$patch" | head -1)
  text=$(sed -n 's/^expect: //p' "$patch" | head -1)
  copy=$out/bench_mutants/$name
  log=$copy.log
  rm -rf "$copy" && mkdir -p "$copy" && cp -r rtl "$copy/"
  if [ -z "$target" ] || [ -z "$text" ]; then
    echo "FAIL bench/mutant/$name has no case: or expect: line" >> "$results"
    continue
  fi
  if ! (cd "$copy" && patch -p1 --quiet < "$OLDPWD/$patch") > "$log" 2>&1; then
    echo "FAIL bench/mutant/$name patch does not apply, see $log" >> "$results"
    continue
  fi
  BENCH_CASES_MISSES=none BENCH_CASES_WORK=$copy/work BENCH_CASES_SEEDS="$case_seeds" timeout 1800 \
    bash tests/bench_cases.sh "$copy/rtl" tb "$target" >> "$log" 2>&1
  status=$?
  killed=$(grep "^CASE $target seed [0-9]* FAIL" "$log" | grep -F -c -- "$text")
  if [ $status -eq 1 ] && [ "$killed" -eq "$seed_count" ]; then
    echo "PASS bench/mutant/$name killed at seeds $case_seeds: $(grep -m1 "^CASE $target seed [0-9]* FAIL" "$log" | cut -c1-120)" >> "$results"
  else
    echo "FAIL bench/mutant/$name killed at $killed of $seed_count seeds (exit $status), see $log" >> "$results"
  fi
done

# Chip-level timing of the hand-off models under the integration notes
for corner in ss ff; do
  log=$out/chip_timing_$corner.log
  CHIP_CORNER=$corner CHIP_MODEL=$BUILD/views/csidma_$corner.lib CHIP_SDC=constraints/chip_axil.sdc \
    CELLS_DIR=$CELLS_DIR timeout 900 sta -no_init -no_splash -exit scripts/chip_timing.tcl > "$log" 2>&1
  collect chip_timing/$corner "$log" $?
done
# The notes of releases 1.0 to 1.3 put the six port_enable outputs under the
# multicycle, which the run must catch
log=$out/chip_timing_old_notes.log
CHIP_CORNER=ss CHIP_MODEL=$BUILD/views/csidma_ss.lib CHIP_SDC=tests/cases/chip/old_notes.sdc \
  CELLS_DIR=$CELLS_DIR timeout 900 sta -no_init -no_splash -exit scripts/chip_timing.tcl > "$log" 2>&1
if grep -q '^FAIL chip/ss/single_cycle .*axil_awready after 2' "$log" &&
   grep -q '^FAIL chip/ss/long_wire .* met or untimed: 6' "$log"; then
  echo "PASS chip_timing/old_notes_fail $(grep -m1 '^FAIL chip/ss/single_cycle' "$log" | cut -c1-140)" >> "$results"
else
  echo "FAIL chip_timing/old_notes_fail the old notes' constraints were not caught, see $log" >> "$results"
fi

# Metal-only change rehearsed on the release: the stage, its views, the
# bench on the patched RTL and netlist, the repair tests and the patch tool's
# own test
eco=$BUILD/eco_metal
log=$out/eco.log
if timeout 3600 make --no-print-directory BUILD="$BUILD" THREADS="$THREADS" eco-metal eco-views eco-bench \
     $eco/design.json > "$log" 2>&1; then
  echo "PASS eco/stage $(grep -h '^flow: .* spares reconnected' "$log")" >> "$results"
  echo "PASS eco/bench $(grep -c '^ECO_BENCH PASS' "$log") runs pass, the release netlist fails" >> "$results"
  # The stage's slew repair must leave no net over its aim
  slew_line=$(grep -h '^flow: slew repair done after' "$log")
  if echo "$slew_line" | grep -q 'rounds, 0 nets over'; then
    echo "PASS eco/slew ${slew_line#flow: }" >> "$results"
  else
    echo "FAIL eco/slew ${slew_line#flow: }" >> "$results"
  fi
else
  echo "FAIL eco/stage see $log" >> "$results"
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

# The rehearsal's sign-off with every check, after the release's, since one
# sign-off took up to 37 GB beside the checks. The changed layout gets the
# release's own layout and slew checks beside it.
wait $release_signoff
timeout 7200 make --no-print-directory BUILD="$BUILD" THREADS="$THREADS" eco-signoff > "$out/signoff_eco.log" 2>&1 &
eco_signoff=$!
layout_checks eco/ "$eco/layout" "$eco/views"
for mode in func shift; do
  for corner in ss ff; do
    log=$out/eco/slew_${mode}_$corner.log
    LAYOUT_DIR=$eco/layout CHECK_MODE=$mode CHECK_CORNER=$corner timeout 1800 openroad -exit -no_splash \
      signoff/checks/slew_aim.tcl > "$log" 2>&1
    collect eco/slew/$mode/$corner "$log" $? eco/
  done
done
wait $eco_signoff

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

# The sign-off command on the release and on the rehearsal. SIGNOFF_RECORD=1
# renews their rows of runs/signoff.csv, and SIGNOFF_RELEASE=1 applies the
# release bars. The release may stand open on signoff/pending, the
# rehearsal must pass.
for log in "$out/signoff.log" "$out/signoff_eco.log"; do
  grep -E '^(PASS|FAIL|ERROR|OPEN|N/A) ' "$log" | cut -c1-160
  verdict=$(grep -E '^SIGNOFF ' "$log" | tail -1)
  echo "${verdict:-SIGNOFF no verdict in $log}"
  case $log:$verdict in
    */signoff.log:"SIGNOFF PASS"*|*/signoff.log:"SIGNOFF OPEN"*) ;;
    */signoff_eco.log:"SIGNOFF PASS"*) ;;
    *) failed=$((failed + 1)) ;;
  esac
done

echo "checks: $passed passed, $failed failed, $waived pending"
[ "$failed" -eq 0 ]
