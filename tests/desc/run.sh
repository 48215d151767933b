#!/bin/sh
# Lint and unit testbench of the descriptor engine, then the failing cases:
# each patch under tests/cases/desc restores a choice that the descriptor
# fetch models rejected, and the run that its first line names must fail
# with the message that its second line gives.
#
# usage: tests/desc/run.sh BUILD_DIR
set -u

build=${1:?usage: run.sh BUILD_DIR}
root=$(cd "$(dirname "$0")/../.." && pwd)
threads=2
mkdir -p "$build" || exit 1
build=$(cd "$build" && pwd)

command -v verilator >/dev/null || { echo "desc: verilator not found" >&2; exit 1; }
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

units="desc_engine.v desc_sequencer.v desc_completion.v desc_ram.v clock_gate.v macros/fakeram7_128x64.v"

# usage: bench_build NAME RTL_DIR
bench_build() {
  dir=$build/$1
  rm -rf "$dir" && mkdir -p "$dir" || return 1
  files=""
  for unit in $units; do
    files="$files $2/$unit"
  done
  # shellcheck disable=SC2086
  (cd "$dir" && verilator --binary --timing --assert -j $threads -Wno-fatal -Wno-lint -Wno-style \
     --timescale 1ns/1ps --top-module desc_engine_tb -Mdir obj -o desc_engine_tb \
     "$root/tests/desc/desc_engine_tb.sv" $files "$build/kit_cells.v") > "$dir/build.log" 2>&1
}

# A run passes when it prints BENCH PASS and nothing failed
bench_run() {
  log=$build/$1/$2.log
  shift 2
  timeout 120 "$@" > "$log" 2>&1
  status=$?
  [ $status -eq 0 ] && grep -q '^BENCH PASS' "$log" && ! grep -q 'BENCH FAIL\|%Error' "$log"
}

# Lint
(cd "$root" && tools/lint_unit.sh "$build/lint" desc_engine rtl/desc_engine.v rtl/desc_sequencer.v \
   rtl/desc_completion.v rtl/desc_ram.v rtl/clock_gate.v rtl/macros/fakeram7_128x64.v) > "$build/lint.log" 2>&1
result $? "lint desc_engine"

# Bench
if bench_build engine "$root/rtl"; then
  for test in split stop_at_write take_waits idle_waits stray_before_send link_down prod_first error; do
    bench_run engine "$test" "$build/engine/obj/desc_engine_tb" +test=$test +seed=1
    result $? "desc_engine_tb $test"
  done
  for seed in 1 2 3; do
    for test in random random_errors; do
      bench_run engine "$test.$seed" "$build/engine/obj/desc_engine_tb" +test=$test +seed=$seed
      result $? "desc_engine_tb $test seed $seed"
    done
  done
else
  result 1 "desc_engine_tb build"
fi

# Failing cases
for case in "$root"/tests/cases/desc/*.patch; do
  name=$(basename "$case" .patch)
  test=$(sed -n '1s/^# run: //p' "$case")
  expected=$(sed -n '2s/^# expect: //p' "$case")
  copy=$build/cases/$name
  rm -rf "$copy" && mkdir -p "$copy" && cp -r "$root/rtl" "$copy/" || { result 1 "$name copy"; continue; }
  if ! patch -s -p1 -d "$copy" < "$case"; then
    result 1 "$name does not apply"
    continue
  fi
  if ! bench_build "case_$name" "$copy/rtl"; then
    result 1 "$name build"
    continue
  fi
  log=$build/case_$name/run.log
  timeout 120 "$build/case_$name/obj/desc_engine_tb" +test="$test" +seed=1 > "$log" 2>&1
  ! grep -q '^BENCH PASS' "$log" && grep -q "$expected" "$log"
  result $? "$name is caught by $test"
done

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
