#!/usr/bin/env bash
# Unit benches of the address generator and the registers. Each bench must
# pass on the RTL and must fail on a copy of it with a known fault.
#
# usage: tests/addr/run.sh [BUILD_DIR]     (default build/addr)

set -euo pipefail

build=${1:-build/addr}
mkdir -p "$build"
: "${FLOW_HOME:?FLOW_HOME is not set}"

. tools/unit_sim.sh
unit_sim_ready || exit 1
UNIT_SIM_TIMEOUT=120
tclsh scripts/kit_cells.tcl "$build/kit_cells.v" ICGx1_ASAP7_75t_R

addr_files="rtl/addr_gen.v rtl/addr_split_adder.v rtl/addr_chunk_table.v rtl/addr_stream_regs.v
  rtl/clock_gate.v rtl/ctx_ram.v rtl/macros/fakeregfile_32x46.v $build/kit_cells.v"
csr_files="rtl/csr_regs.v rtl/csr_word.v rtl/csr_counters.v rtl/csr_event_counter.v
  rtl/clock_gate.v $build/kit_cells.v"

# run NAME TOP EXPECTED PATTERN FILES...: the last BENCH line must be
# EXPECTED. A pass must end cleanly, and a failure must print PATTERN.
run_bench() {
  local name=$1 top=$2 expected=$3 pattern=$4 verdict log status=0
  shift 4
  log=$build/run_$name.log
  printf '%s\n' "$@" > "$build/$name.f"
  unit_sim "$build/$name.f" "$top" > "$log" 2>&1 || status=$?
  verdict=$(grep -o '^BENCH [A-Z]*' "$log" | tail -1 || true)
  if [ "$verdict" = "BENCH PASS" ] && { [ $status -ne 0 ] || grep -q "$UNIT_SIM_ERRORS" "$log"; }; then
    verdict="BENCH PASS with simulator errors (exit $status)"
  fi
  if [ "$verdict" != "BENCH $expected" ] || { [ -n "$pattern" ] && ! grep -q "$pattern" "$log"; }; then
    tail -5 "$log"
    echo "FAIL $name: ${verdict:-no verdict}, expected BENCH $expected${pattern:+ with \"$pattern\"}"
    return 1
  fi
  echo "ok   $name: $verdict${pattern:+, $(grep -m1 "$pattern" "$log")}"
}

# fault NAME FILE PATTERN REPLACEMENT: a copy of FILE with one known fault
fault() {
  local name=$1 file=$2
  mkdir -p "$build/fault_$name"
  sed "s/$3/$4/" "$file" > "$build/fault_$name/$(basename "$file")"
  if cmp -s "$file" "$build/fault_$name/$(basename "$file")"; then
    echo "FAIL fault $name: the pattern no longer matches $file"
    return 1
  fi
  echo "$build/fault_$name/$(basename "$file")"
}

status=0

# shellcheck disable=SC2086
run_bench addr_gen addr_gen_tb PASS "" tests/addr/addr_gen_tb.sv $addr_files || status=1
# shellcheck disable=SC2086
run_bench csr csr_tb PASS "" tests/addr/csr_tb.sv $csr_files || status=1

# The high part of a split sum only increments (line base plus stride)
faulty=$(fault increment rtl/addr_split_adder.v \
  'base_high + {32.d0, addend_high} + ' 'base_high + ') || exit 1
# shellcheck disable=SC2086
run_bench fault_increment addr_gen_tb FAIL 'chunk address .*, expected' \
  tests/addr/addr_gen_tb.sv ${addr_files/rtl\/addr_split_adder.v/$faulty} || status=1

# A chunk takes the address of the chunk before it
faulty=$(fault chunk_step rtl/addr_gen.v 'work_base <= sum;' 'work_base <= work_base;') || exit 1
# shellcheck disable=SC2086
run_bench fault_chunk_step addr_gen_tb FAIL 'chunk address .*, expected' \
  tests/addr/addr_gen_tb.sv ${addr_files/rtl\/addr_gen.v/$faulty} || status=1

# An accepted close leaves its status chunk without an address
faulty=$(fault status_chunk rtl/addr_gen.v '| ((state == STATE_CLOSE) \& work_open) ' '') || exit 1
# shellcheck disable=SC2086
run_bench fault_status_chunk addr_gen_tb FAIL 'address of entry .* late' \
  tests/addr/addr_gen_tb.sv ${addr_files/rtl\/addr_gen.v/$faulty} || status=1

# A queued request of the frame that a waiting start opens goes first
faulty=$(fault parity_ignored rtl/addr_gen.v 'head_waits = ag_req_valid \& ' 'head_waits = 1'"'"'b0 \& ag_req_valid \& ') || exit 1
# shellcheck disable=SC2086
run_bench fault_parity_ignored addr_gen_tb FAIL 'order of a start and its frame.s line' \
  tests/addr/addr_gen_tb.sv ${addr_files/rtl\/addr_gen.v/$faulty} || status=1

# A waiting start goes ahead of the queue, which loses the start
faulty=$(fault queue_passed rtl/addr_gen.v 'ag_req_valid ? 16.d0 : due_first' 'due_first') || exit 1
# shellcheck disable=SC2086
run_bench fault_queue_passed addr_gen_tb FAIL 'order of a queued close and another stream.s start' \
  tests/addr/addr_gen_tb.sv ${addr_files/rtl\/addr_gen.v/$faulty} || status=1

# All waiting starts are taken at once
faulty=$(fault starts_merged rtl/addr_gen.v 'due_first = start_due \& (~start_due + 16.d1)' 'due_first = start_due') || exit 1
# shellcheck disable=SC2086
run_bench fault_starts_merged addr_gen_tb FAIL 'start clear .* names more than one stream' \
  tests/addr/addr_gen_tb.sv ${addr_files/rtl\/addr_gen.v/$faulty} || status=1

# The start's frame number is read and cleared a cycle late
faulty=$(fault clear_late rtl/addr_gen.v 'start_read = (state == STATE_READ)' 'start_read = (state == STATE_START)') || exit 1
# shellcheck disable=SC2086
run_bench fault_clear_late addr_gen_tb FAIL 'start of stream 0 read 3 cycles after its flag, expected 2' \
  tests/addr/addr_gen_tb.sv ${addr_files/rtl\/addr_gen.v/$faulty} || status=1

# The frame number is read a cycle after the clear, when the lane may have
# taken its next start
faulty=$(fault frame_late rtl/addr_gen.v 'if (start_read)' 'if (state == STATE_START)') || exit 1
# shellcheck disable=SC2086
run_bench fault_frame_late addr_gen_tb FAIL 'stream .* record' \
  tests/addr/addr_gen_tb.sv ${addr_files/rtl\/addr_gen.v/$faulty} || status=1

# A stream with a start waiting shows idle
faulty=$(fault idle_start rtl/addr_gen.v 'line_streams | start_due | start_set)' 'line_streams)') || exit 1
# shellcheck disable=SC2086
run_bench fault_idle_start addr_gen_tb FAIL 'idle .* with the starts of streams 4 and 11 waiting' \
  tests/addr/addr_gen_tb.sv ${addr_files/rtl\/addr_gen.v/$faulty} || status=1

# The interrupt clear acts in both core cycles of its control cycle
faulty=$(fault clear rtl/csr_counters.v '(irq_clear_valid & ~ctl_phase)' 'irq_clear_valid') || exit 1
# shellcheck disable=SC2086
run_bench fault_clear csr_tb FAIL 'read 010: .*, expected' \
  tests/addr/csr_tb.sv ${csr_files/rtl\/csr_counters.v/$faulty} || status=1

# A read beside a write goes first
faulty=$(fault order rtl/csr_regs.v 'ar_full & ~r_full & ~write_fire' 'ar_full \& ~r_full') || exit 1
# shellcheck disable=SC2086
run_bench fault_order csr_tb FAIL 'read beside a write: .*, expected' \
  tests/addr/csr_tb.sv ${csr_files/rtl\/csr_regs.v/$faulty} || status=1

exit $status
