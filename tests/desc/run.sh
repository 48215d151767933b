#!/bin/sh
# Lint and unit testbench of the descriptor engine, then the failing cases:
# each patch under tests/cases/desc breaks a copy of the RTL in one known way,
# and the run that its first line names must fail with the message that its
# second line gives.
#
# usage: tests/desc/run.sh BUILD_DIR
set -u

build=${1:?usage: run.sh BUILD_DIR}
root=$(cd "$(dirname "$0")/../.." && pwd)
mkdir -p "$build" || exit 1
build=$(cd "$build" && pwd)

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

# usage: file_list LIST RTL_DIR
file_list() {
  {
    echo "$root/tests/desc/desc_engine_tb.sv"
    for unit in $units; do
      echo "$2/$unit"
    done
    echo "$build/kit_cells.v"
  } > "$1"
}

# usage: simulate LIST LOG PLUSARG...
# The simulator compiles and runs the bench in one call, in four states.
simulate() {
  list=$1
  log=$2
  shift 2
  timeout 300 sh -c '. "$0"; unit_sim "$@"' "$root/tools/unit_sim.sh" "$list" desc_engine_tb "$@" > "$log" 2>&1
}

# A run passes when the simulator exits 0, the bench prints BENCH PASS and
# nothing failed
bench_run() {
  log=$build/engine/$1.log
  shift
  simulate "$build/engine/files.f" "$log" "$@"
  status=$?
  [ $status -eq 0 ] && grep -q '^BENCH PASS' "$log" && ! grep -q 'BENCH FAIL' "$log"
}

# Lint
(cd "$root" && tools/lint_unit.sh "$build/lint" desc_engine rtl/desc_engine.v rtl/desc_sequencer.v \
   rtl/desc_completion.v rtl/desc_ram.v rtl/clock_gate.v rtl/macros/fakeram7_128x64.v) > "$build/lint.log" 2>&1
result $? "lint desc_engine"

# Bench
rm -rf "$build/engine" && mkdir -p "$build/engine" || exit 1
file_list "$build/engine/files.f" "$root/rtl"
for test in split stop_at_write take_waits idle_waits stray_before_send link_down prod_first error \
            error_held_read stop_waiting_read held_tag_stray ring15; do
  bench_run "$test" +test=$test +seed=1
  result $? "desc_engine_tb $test"
done
for seed in 1 2 3; do
  for test in random random_errors read_no_credit; do
    bench_run "$test.$seed" +test=$test +seed=$seed
    result $? "desc_engine_tb $test seed $seed"
  done
done

# Failing cases
for case in "$root"/tests/cases/desc/*.patch; do
  name=$(basename "$case" .patch)
  test=$(sed -n '1s/^# run: //p' "$case")
  expected=$(sed -n '2s/^# expect: //p' "$case")
  if [ -z "$test" ] || [ -z "$expected" ]; then
    result 1 "$name has no run or expect line"
    continue
  fi
  copy=$build/cases/$name
  rm -rf "$copy" && mkdir -p "$copy" && cp -r "$root/rtl" "$copy/" || { result 1 "$name copy"; continue; }
  if ! patch -s -p1 -d "$copy" < "$case"; then
    result 1 "$name does not apply"
    continue
  fi
  file_list "$copy/files.f" "$copy/rtl"
  log=$copy/run.log
  simulate "$copy/files.f" "$log" +test="$test" +seed=1
  ! grep -q '^BENCH PASS' "$log" && grep -q '^BENCH FAIL' "$log" && grep -q "$expected" "$log"
  result $? "$name is caught by $test"
done

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
