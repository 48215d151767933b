#!/usr/bin/env bash
# The sign-off scripts of signoff/checks each fail on a bad input. Run from
# make (test-own-checks) on a finished layout.
set -u
cd "$(dirname "$0")/.."
: "${SCAN_SIM_CMD:?run from make}" "${LAYOUT_DIR:?run from make}" "${CELLS_DIR:?run from make}" "${FUNC_SDC:?run from make}"

work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
passed=0
failed=0

expect_fail() {
  local name=$1 pattern=$2 log=$3 status=$4
  if [ "$status" -eq 0 ]; then
    failed=$((failed + 1)); echo "FAIL $name: the check passed"
  elif grep -q "$pattern" "$log"; then
    passed=$((passed + 1)); echo "PASS $name"
  else
    failed=$((failed + 1)); echo "FAIL $name: failed for another reason"; tail -3 "$log"
  fi
}

# Clocks: a clock-path slew limit no tree meets, a source latency past the
# insertion cap, and missing parasitics
cp "$FUNC_SDC" "$work/slew.sdc"
echo 'set_max_transition 5 -clock_path [all_clocks]' >> "$work/slew.sdc"
CHECK_MODE=func CHECK_CORNER=ss CHECK_SDC=$work/slew.sdc openroad -exit -no_splash \
  signoff/checks/clocks.tcl > "$work/slew.log" 2>&1
expect_fail clocks/slew '^FAIL clocks/func/ss/slew' "$work/slew.log" $?

cp "$FUNC_SDC" "$work/late.sdc"
echo 'set_clock_latency -source 400 [get_clocks core_clk]' >> "$work/late.sdc"
CHECK_MODE=func CHECK_CORNER=ss CHECK_SDC=$work/late.sdc openroad -exit -no_splash \
  signoff/checks/clocks.tcl > "$work/late.log" 2>&1
expect_fail clocks/insertion '^FAIL clocks/func/ss/core/insertion' "$work/late.log" $?

CHECK_MODE=func CHECK_CORNER=ss CHECK_SPEF=$work/none.spef openroad -exit -no_splash \
  signoff/checks/clocks.tcl > "$work/nospef.log" 2>&1
status=$?
if [ "$status" -ne 0 ] && ! grep -q 'passed, 0 failed' "$work/nospef.log"; then
  passed=$((passed + 1)); echo "PASS clocks/missing_parasitics"
else
  failed=$((failed + 1)); echo "FAIL clocks/missing_parasitics: the check passed"
fi

# Cells: a banned instance, and an SLVT share over the cap
{
  echo 'module bad (a, y);'
  echo '  input a;'
  echo '  output y;'
  echo '  AO221x1_ASAP7_75t_R u_banned (.A1(a), .Y(y));'
  for index in 1 2 3; do
    echo "  INVx1_ASAP7_75t_SL u_fast_$index (.A(a), .Y(y));"
  done
  echo '  INVx1_ASAP7_75t_R u_slow (.A(a), .Y(y));'
  echo 'endmodule'
} > "$work/bad.v"
tclsh signoff/checks/cells.tcl "$work/bad.v" "$CELLS_DIR" > "$work/cells.log" 2>&1
expect_fail cells/approved '^FAIL cells/approved' "$work/cells.log" $?
expect_fail cells/slvt '^FAIL slvt/share' "$work/cells.log" 1

# Scan shift: the scan chain view with one chain a flop too long
views=${VIEWS_DIR:-$(dirname "$LAYOUT_DIR")/views}
awk '$1 == "chain" && $2 == 0 { $7 = $7 + 1 } { print }' "$views/csidma_scan.txt" > "$work/chains.txt"
if tclsh signoff/checks/scan_shift.tcl "$LAYOUT_DIR/final.v" "$work/chains.txt" "$work/scan" > "$work/scan.log" 2>&1; then
  $SCAN_SIM_CMD "$work/scan/scan_shift_tb.sv" "$work/scan/cells.v" "$LAYOUT_DIR/final.v" rtl/macros/*.v \
    >> "$work/scan.log" 2>&1
  status=$?
else
  status=2
fi
expect_fail scan/shift 'scan_shift: FAIL' "$work/scan.log" $status

# Views, built by make views: bad copies of each kind
if bash tests/views_check.sh > "$work/views.log" 2>&1; then
  passed=$((passed + 1)); echo "PASS views"
else
  failed=$((failed + 1)); echo "FAIL views"; grep '^FAIL' "$work/views.log"
fi

# Chip timing: the constraints of release 1.3's integration notes, which
# put a multicycle on the single-cycle outputs too
CHIP_CORNER=ss CHIP_MODEL=$views/csidma_ss.lib CHIP_SDC=tests/cases/chip/old_notes.sdc CELLS_DIR=$CELLS_DIR \
  sta -no_init -no_splash -exit scripts/chip_timing.tcl > "$work/chip.log" 2>&1
status=$?
expect_fail chip/single_cycle '^FAIL chip/ss/single_cycle .*axil_awready after 2' "$work/chip.log" $status
expect_fail chip/long_wire '^FAIL chip/ss/long_wire .*1 of 7 single-cycle outputs miss setup' "$work/chip.log" $status

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
