#!/bin/sh
# Lint and unit testbenches of the write-combining buffer and egress, then the
# failing cases: a corrupted read on each bench and each patch under
# tests/cases/buffer applied to a copy of the RTL, all of which must fail.
#
# usage: tests/buffer_units.sh BUILD_DIR
set -u

build=${1:?usage: buffer_units.sh BUILD_DIR}
root=$(cd "$(dirname "$0")/.." && pwd)
threads=2
mkdir -p "$build" || exit 1
build=$(cd "$build" && pwd)

command -v verilator >/dev/null || { echo "buffer_units: verilator not found" >&2; exit 1; }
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

# usage: bench NAME TOP RTL_DIR PARAMETER
bench_build() {
  dir=$build/$1
  rm -rf "$dir" && mkdir -p "$dir" || return 1
  set -- "$@"
  unit=${2%_tb}
  (cd "$dir" && verilator --binary --timing --assert -j $threads -Wno-fatal -Wno-lint -Wno-style \
     --timescale 1ns/1ps --top-module "$2" $4 -Mdir obj -o "$2" "$root/tests/$2.sv" \
     "$3"/"$unit"*.v "$3/clock_gate.v" "$3/macros/fakeregfile_128x64.v" "$build/kit_cells.v") \
    > "$dir/build.log" 2>&1
}

# A run passes when its last line is BENCH PASS and nothing failed
bench_run() {
  log=$build/$1/$2.log
  shift 2
  timeout 120 "$@" > "$log" 2>&1
  status=$?
  [ $status -eq 0 ] && grep -q '^BENCH PASS' "$log" && ! grep -q 'BENCH FAIL\|%Error' "$log"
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
      bench_run $name seed$seed "$build/$name/obj/wcb_tb" +seed=$seed
      result $? "wcb_tb PACKERS=$packers seed $seed"
    done
  else
    result 1 "wcb_tb PACKERS=$packers build"
  fi
done
if bench_build egress egress_tb "$root/rtl" ""; then
  for seed in 1 2 3; do
    bench_run egress seed$seed "$build/egress/obj/egress_tb" +seed=$seed
    result $? "egress_tb seed $seed"
  done
else
  result 1 "egress_tb build"
fi

# Failing cases: a corrupted expected read on each bench
expect_failure() {
  log=$build/$1/$2.log
  shift 2
  pattern=$1
  shift
  timeout 120 "$@" > "$log" 2>&1
  ! grep -q '^BENCH PASS' "$log" && grep -q "$pattern" "$log"
}

expect_failure wcb_p2 corrupt 'read .*, expected' "$build/wcb_p2/obj/wcb_tb" +seed=1 +corrupt=5
result $? "wcb_tb fails on a corrupted read"
expect_failure egress corrupt 'beat .* of generation' "$build/egress/obj/egress_tb" +seed=1 +corrupt=20
result $? "egress_tb fails on a corrupted beat"

# Failing cases: each patch breaks a copy of the RTL. A first line
# "# expect: PATTERN" names the message that must appear, in place of the
# bench's own default.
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
      expected=$(sed -n '1s/^# expect: //p' "$case")
      bench_build "case_$name" wcb_tb "$copy/rtl" -GPACKERS=3 || { result 1 "$name build"; continue; }
      expect_failure "case_$name" run "${expected:-probe of\|bank .*: grant}" "$build/case_$name/obj/wcb_tb" +seed=1
      ;;
    egress_*)
      bench_build "case_$name" egress_tb "$copy/rtl" "" || { result 1 "$name build"; continue; }
      expect_failure "case_$name" run 'header took over nine cycles' "$build/case_$name/obj/egress_tb" +seed=1
      ;;
  esac
  result $? "$name is caught"
done

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
