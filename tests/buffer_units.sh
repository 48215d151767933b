#!/bin/sh
# Lint and unit testbenches of the write-combining buffer, its bank write
# arbiter and egress, then the failing cases: a corrupted read on each bench
# and each patch under tests/cases/buffer applied to a copy of the RTL, all of
# which must fail.
#
# usage: tests/buffer_units.sh BUILD_DIR
set -u

build=${1:?usage: buffer_units.sh BUILD_DIR}
root=$(cd "$(dirname "$0")/.." && pwd)
mkdir -p "$build" || exit 1
build=$(cd "$build" && pwd)

command -v verilator >/dev/null || { echo "buffer_units: verilator not found" >&2; exit 1; }
. "$root/tools/unit_sim.sh"
unit_sim_ready || exit 1
UNIT_SIM_TIMEOUT=120
tclsh "$root/scripts/kit_cells.tcl" "$build/kit_cells.v" ICGx1_ASAP7_75t_R || exit 1

passed=0
failed=0

result() {
  if [ "$1" -eq 0 ]; then
    passed=$((passed + 1))
    echo "pass  $2"
  else
    failed=$((failed + 1))
    echo "FAIL  $2"
  fi
}

lint() {
  verilator --lint-only -Wall --timescale 1ns/1ps --top-module "$1" $2 "$root/scripts/lint_waivers.vlt" \
    "$3"/"$1"*.v "$3/clock_gate.v" "$3/macros/fakeregfile_128x64.v" "$build/kit_cells.v"
}

# File list of a bench. usage: bench_build NAME TOP RTL_DIR PARAMETER
bench_build() {
  dir=$build/$1
  rm -rf "$dir" && mkdir -p "$dir" || return 1
  unit=${2%_tb}
  checks=
  [ "$2" = wcb_tb ] && checks=$root/tests/wcb_age_check.sv
  # shellcheck disable=SC2086
  printf '%s\n' $4 "$root/tests/$2.sv" $checks "$3"/"$unit"*.v "$3/clock_gate.v" \
    "$3/macros/fakeregfile_128x64.v" "$build/kit_cells.v" > "$dir/bench.f"
}

# A run passes when its last line is BENCH PASS and nothing failed.
# usage: bench_run NAME LOG TOP PLUSARGS...
bench_run() {
  log=$build/$1/$2.log
  list=$build/$1/bench.f
  shift 2
  unit_sim "$list" "$@" > "$log" 2>&1
  status=$?
  [ $status -eq 0 ] && grep -q '^BENCH PASS' "$log" && ! grep -q "BENCH FAIL\|$UNIT_SIM_ERRORS" "$log" && return 0
  grep -m 5 "ERROR\|BENCH FAIL\|$UNIT_SIM_ERRORS" "$log"
  return 1
}

# Arbiter bench of one PACKERS value
arbiter_build() {
  rm -rf "$1" && mkdir -p "$1" || return 1
  printf '%s\n' -GPACKERS=$3 "$root/tests/wcb_arbiter_tb.sv" "$2/wcb_write_arbiter.v" > "$1/bench.f"
}

# Three packers that may offer again in the cycle after a grant lose age
# order around a record, which the bench's random phases with records show.
# The buffer's write stage stays empty for that cycle (front pacing), so the
# built buffer keeps age order. The run passes when misses of this shape
# alone are seen, and fails when they go away or take another shape.
known_miss="^wcb_arbiter_tb: MISS at cycle [0-9]*, bank [01]: packer [0-9] (requesting since cycle [0-9]*) granted ahead of packer [0-9] (requesting since cycle [0-9]*), granted beat's packer was granted the cycle before"

# usage: arbiter_run DIR PACKERS PACING SEED, true on the expected outcome
arbiter_run() {
  log=$1/$3_seed$4.log
  unit_sim "$1/bench.f" wcb_arbiter_tb +pacing=$3 +seed=$4 > "$log" 2>&1
  status=$?
  if [ "$2" -eq 3 ] && [ "$3" = free ]; then
    [ $status -ne 0 ] && grep -q "$known_miss" "$log" && ! grep -q 'ERROR' "$log" \
      && grep -q "FAIL PACKERS=3 pacing=free, [1-9][0-9]* misses ([0-9]* back-to-back, 0 other)" "$log"
  else
    [ $status -eq 0 ] && grep -q "^wcb_arbiter_tb: PASS PACKERS=$2 pacing=$3," "$log"
  fi
}

# Lint
for packers in 1 2 3; do
  lint wcb -GPACKERS=$packers "$root/rtl" > "$build/lint_wcb_$packers.log" 2>&1
  result $? "lint wcb PACKERS=$packers"
done
lint egress "" "$root/rtl" > "$build/lint_egress.log" 2>&1
result $? "lint egress"

# Benches
for packers in 1 2 3; do
  name=wcb_p$packers
  if bench_build $name wcb_tb "$root/rtl" -GPACKERS=$packers; then
    for seed in 1 2; do
      bench_run $name seed$seed wcb_tb +seed=$seed
      result $? "wcb_tb PACKERS=$packers seed $seed"
    done
  else
    result 1 "wcb_tb PACKERS=$packers build"
  fi
done
# Age order of the bank write arbiter
for packers in 2 3; do
  dir=$build/arbiter_p$packers
  if arbiter_build "$dir" "$root/rtl" $packers; then
    for pacing in free front; do
      for seed in 1 2; do
        expected="oldest first"
        [ $packers -eq 3 ] && [ $pacing = free ] && expected="known miss"
        arbiter_run "$dir" $packers $pacing $seed
        status=$?
        [ $status -eq 0 ] || grep 'wcb_arbiter_tb: \(PASS\|FAIL\|ERROR\)' "$dir/${pacing}_seed$seed.log"
        result $status "wcb_arbiter_tb PACKERS=$packers pacing=$pacing seed $seed, $expected"
      done
    done
  else
    result 1 "wcb_arbiter_tb PACKERS=$packers build"
  fi
done
sed -n '/MISS at/,/G = granted/p' "$build/arbiter_p3/free_seed1.log"

if bench_build egress egress_tb "$root/rtl" ""; then
  for seed in 1 2 3; do
    bench_run egress seed$seed egress_tb +seed=$seed
    result $? "egress_tb seed $seed"
  done
else
  result 1 "egress_tb build"
fi

# Failing cases: a corrupted expected read on each bench.
# usage: expect_failure NAME LOG PATTERN TOP PLUSARGS...
expect_failure() {
  log=$build/$1/$2.log
  list=$build/$1/bench.f
  shift 2
  pattern=$1
  shift
  unit_sim "$list" "$@" > "$log" 2>&1
  ! grep -q '^BENCH PASS' "$log" && grep -q "$pattern" "$log"
}

expect_failure wcb_p2 corrupt 'read .*, expected' wcb_tb +seed=1 +corrupt=5
result $? "wcb_tb fails on a corrupted read"
expect_failure egress corrupt 'beat .* of generation' egress_tb +seed=1 +corrupt=20
result $? "egress_tb fails on a corrupted beat"

# Failing cases: each patch breaks a copy of the RTL. Its first line says
# what the fault is, and a header line "# expect: PATTERN" names the message
# that must appear, in place of the bench's own default.
for case in "$root"/tests/cases/buffer/*.patch; do
  name=$(basename "$case" .patch)
  copy=$build/cases/$name
  rm -rf "$copy" && mkdir -p "$copy" && cp -r "$root/rtl" "$copy/" || { result 1 "$name copy"; continue; }
  if ! patch -s -p1 -d "$copy" < "$case"; then
    result 1 "$name does not apply"
    continue
  fi
  case $name in
    wcb_*)
      expected=$(sed -n '/^---/q; s/^# expect: //p' "$case")
      bench_build "case_$name" wcb_tb "$copy/rtl" -GPACKERS=3 || { result 1 "$name build"; continue; }
      expect_failure "case_$name" run "${expected:-probe of\|bank .*: grant}" wcb_tb +seed=1
      ;;
    arbiter_*)
      # A header line "# run: PACKERS PACING" names the one arbiter run that
      # must miss, in place of two packers under free pacing and the
      # buffer's age check
      run=$(sed -n '/^---/q; s/^# run: //p' "$case")
      if [ -n "$run" ]; then
        set -- $run
        arbiter_build "$build/case_$name" "$copy/rtl" "$1" || { result 1 "$name build"; continue; }
        ! arbiter_run "$build/case_$name" "$1" "$2" 1 \
          && grep -q "FAIL PACKERS=$1 pacing=$2, [1-9][0-9]* misses" "$build/case_$name/$2_seed1.log"
      else
        arbiter_build "$build/case_$name" "$copy/rtl" 2 || { result 1 "$name build"; continue; }
        ! arbiter_run "$build/case_$name" 2 free 1 \
          && grep -q 'FAIL PACKERS=2 pacing=free, [1-9][0-9]* misses' "$build/case_$name/free_seed1.log" \
          && bench_build "case_${name}_wcb" wcb_tb "$copy/rtl" -GPACKERS=3 \
          && expect_failure "case_${name}_wcb" run 'wcb_age_check: .* granted ahead of' wcb_tb +seed=1
      fi
      ;;
    egress_*)
      bench_build "case_$name" egress_tb "$copy/rtl" "" || { result 1 "$name build"; continue; }
      expect_failure "case_$name" run 'header took over nine cycles' egress_tb +seed=1
      ;;
  esac
  result $? "$name is caught"
done

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
