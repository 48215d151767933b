#!/usr/bin/env bash
# Unit benches of the address generator and the registers. Each bench must
# pass on the RTL, and each known fault below must make its bench fail.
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

addr_files="rtl/addr_gen.v rtl/addr_lane.v rtl/addr_split_adder.v rtl/addr_chunk_table.v rtl/addr_stream_regs.v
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

# fault NAME FILE PATTERN REPLACEMENT [PATTERN REPLACEMENT]...: a copy of
# FILE with one known fault, each pattern changed once
fault() {
  local name=$1 file=$2 copy
  shift 2
  mkdir -p "$build/fault_$name"
  copy=$build/fault_$name/$(basename "$file")
  cp "$file" "$copy"
  while [ $# -ge 2 ]; do
    sed "s/$1/$2/" "$copy" > "$copy.next"
    if cmp -s "$copy" "$copy.next"; then
      echo "FAIL fault $name: the pattern \"$1\" no longer matches $file" >&2
      return 1
    fi
    mv "$copy.next" "$copy"
    shift 2
  done
  echo "$copy"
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
faulty=$(fault chunk_step rtl/addr_lane.v \
  'chunk_address = close_now ? status_out : advance ? work_base : sum;' \
  'chunk_address = close_now ? status_out : work_base;') || exit 1
# shellcheck disable=SC2086
run_bench fault_chunk_step addr_gen_tb FAIL 'chunk address .*, expected' \
  tests/addr/addr_gen_tb.sv ${addr_files/rtl\/addr_lane.v/$faulty} || status=1

# An accepted close leaves its status chunk without an address
faulty=$(fault status_chunk rtl/addr_lane.v '| (close_now \& work_open) ' '') || exit 1
# shellcheck disable=SC2086
run_bench fault_status_chunk addr_gen_tb FAIL 'address of entry .* late' \
  tests/addr/addr_gen_tb.sv ${addr_files/rtl\/addr_lane.v/$faulty} || status=1

# A lane takes the next request while a frame start waits for its
# descriptor, so the line queued behind the start is lost. This stands
# where a line of the new frame was served ahead of its waiting start,
# before starts went through the queue.
faulty=$(fault taken_while_binding rtl/addr_lane.v \
  'assign req_ready = lane_free;' 'assign req_ready = lane_free | (state == STATE_WAIT_DESC);') || exit 1
# shellcheck disable=SC2086
run_bench fault_taken_while_binding addr_gen_tb FAIL 'stream [0-9]*: no answer within 60 cycles' \
  tests/addr/addr_gen_tb.sv ${addr_files/rtl\/addr_lane.v/$faulty} || status=1

# The lanes take requests only while all four are free, so a busy port
# holds the others, as the one queue did. This stands where a waiting start
# went ahead of the queue, before each port had its own.
faulty=$(fault ports_together rtl/addr_gen.v \
  'integer      i;' 'integer      i; wire [3:0] lane_free; wire all_free = \&lane_free;' \
  '.req_valid         (ag_req_valid\[p\]),' '.req_valid         (ag_req_valid[p] \& all_free),' \
  '.req_ready         (ag_req_ready\[p\]),' '.req_ready         (lane_free[p]),' \
  'assign take_valid = |take_request;' 'assign take_valid = |take_request; assign ag_req_ready = lane_free \& {4{all_free}};') \
  || exit 1
# shellcheck disable=SC2086
run_bench fault_ports_together addr_gen_tb FAIL 'port 0: request kind 0 of stream 3 not taken' \
  tests/addr/addr_gen_tb.sv ${addr_files/rtl\/addr_gen.v/$faulty} || status=1

# Every lane that asks for a take is granted at once, and all but one wait
# for a descriptor that never comes. This stands where all waiting starts
# were taken at once.
faulty=$(fault takes_merged rtl/addr_gen.v \
  'assign take_grant = take_ready ? take_pick : 4.d0;' 'assign take_grant = take_ready ? take_request : 4'"'"'d0;') || exit 1
# shellcheck disable=SC2086
run_bench fault_takes_merged addr_gen_tb FAIL 'not taken within' \
  tests/addr/addr_gen_tb.sv ${addr_files/rtl\/addr_gen.v/$faulty} || status=1

# The take is asked a cycle after the start, from the take wait only. This
# stands where the start's frame number was read and cleared a cycle late.
faulty=$(fault take_late rtl/addr_lane.v \
  'assign take_request = ((state == STATE_START) \& bind_ok) | (state == STATE_TAKE);' \
  'assign take_request = (state == STATE_TAKE);') || exit 1
# shellcheck disable=SC2086
run_bench fault_take_late addr_gen_tb FAIL 'take of stream 0 asked 2 cycles after its start was taken, expected 1' \
  tests/addr/addr_gen_tb.sv ${addr_files/rtl\/addr_lane.v/$faulty} || status=1

# The frame number is taken from the queue's head at the binding, when the
# head is already the next request. This stands where the number was read
# after the packer lane may have taken the next start.
faulty=$(fault frame_late rtl/addr_lane.v \
  '.frame_in      ({work_frame, desc_index}),' \
  '.frame_in      ({req_bytes[15:0], desc_index}),') || exit 1
# shellcheck disable=SC2086
run_bench fault_frame_late addr_gen_tb FAIL 'stream .* record' \
  tests/addr/addr_gen_tb.sv ${addr_files/rtl\/addr_lane.v/$faulty} || status=1

# A stream with a request queued shows idle
faulty=$(fault idle_queued rtl/addr_lane.v 'line_streams | req_queued);' 'line_streams);') || exit 1
# shellcheck disable=SC2086
run_bench fault_idle_queued addr_gen_tb FAIL 'idle .* with a request of stream 4 queued' \
  tests/addr/addr_gen_tb.sv ${addr_files/rtl\/addr_lane.v/$faulty} || status=1

# A one-beat line counts its length in place of the bytes of its beat
faulty=$(fault single_bytes rtl/addr_lane.v \
  'line_written = single ? {11.d0, work_received} : work_line_bytes;' 'line_written = work_line_bytes;') || exit 1
# shellcheck disable=SC2086
run_bench fault_single_bytes addr_gen_tb FAIL 'stream 7 record' \
  tests/addr/addr_gen_tb.sv ${addr_files/rtl\/addr_lane.v/$faulty} || status=1

# Every lane that asks for the context RAM's read port is granted, and the
# lines that meet there all get the one entry that is read
faulty=$(fault reads_merged rtl/addr_gen.v 'assign read_grant = read_pick;' 'assign read_grant = read_request;') || exit 1
# shellcheck disable=SC2086
run_bench fault_reads_merged addr_gen_tb FAIL 'first line of frame .* placed at .*, expected placed at' \
  tests/addr/addr_gen_tb.sv ${addr_files/rtl\/addr_gen.v/$faulty} || status=1

# Every lane with an answer is granted, and answers that meet are lost
faulty=$(fault answers_merged rtl/addr_gen.v 'assign rsp_grant = rsp_pick;' 'assign rsp_grant = rsp_eligible;') || exit 1
# shellcheck disable=SC2086
run_bench fault_answers_merged addr_gen_tb FAIL 'no answer within 60 cycles' \
  tests/addr/addr_gen_tb.sv ${addr_files/rtl\/addr_gen.v/$faulty} || status=1

# Records to bank 0 two cycles apart
faulty=$(fault record_spacing rtl/addr_gen.v 'bank0_gap <= 2.d2;' 'bank0_gap <= 2'"'"'d1;') || exit 1
# shellcheck disable=SC2086
run_bench fault_record_spacing addr_gen_tb FAIL 'records to bank 0 at cycles .* fewer than three apart' \
  tests/addr/addr_gen_tb.sv ${addr_files/rtl\/addr_gen.v/$faulty} || status=1

# A line check goes ahead while the lane's last answer waits for its grant,
# and overwrites it, both from the RAM's output and from its copy
faulty=$(fault answer_overwritten rtl/addr_lane.v \
  'load_check = (state == STATE_PLACE_LOAD) \& ~rsp_request;' 'load_check = (state == STATE_PLACE_LOAD);' \
  'late_check = (state == STATE_LINE_CHECK) \& ~checked \& ~rsp_request;' \
  'late_check = (state == STATE_LINE_CHECK) \& ~checked;') || exit 1
# shellcheck disable=SC2086
run_bench fault_answer_overwritten addr_gen_tb FAIL 'answer for stream .*, expected stream' \
  tests/addr/addr_gen_tb.sv ${addr_files/rtl\/addr_lane.v/$faulty} || status=1

# A lane reads in the cycle after its own write, before the write lands.
# A line queued behind its frame start then reads the placement from
# before the binding, and a one-beat line behind another the placement
# before that line's advance. The first comes first in the bench.
faulty=$(fault read_after_write rtl/addr_lane.v \
  'take_read = lane_free \& req_valid \& ~wrote \& ' 'take_read = lane_free \& req_valid \& ') || exit 1
# shellcheck disable=SC2086
run_bench fault_read_after_write addr_gen_tb FAIL 'first line of frame .*, expected placed at .* from its descriptor' \
  tests/addr/addr_gen_tb.sv ${addr_files/rtl\/addr_lane.v/$faulty} || status=1

# A binding's placement write takes its turn in the round robin, so it is
# lost when another lane's write is picked in its cycle
faulty=$(fault binding_unforced rtl/addr_gen.v \
  'write_pick = (|write_now) ? write_now : round_robin' 'write_pick = round_robin') || exit 1
# shellcheck disable=SC2086
run_bench fault_binding_unforced addr_gen_tb FAIL 'first line of frame .* from its descriptor' \
  tests/addr/addr_gen_tb.sv ${addr_files/rtl\/addr_gen.v/$faulty} || status=1

# A line read from the context RAM is checked against the room of the
# lane's last placement read
faulty=$(fault check_from_copy rtl/addr_lane.v \
  'check_room = load_check ? ctx_read_data\[32:6\] : work_room;' 'check_room = work_room;' \
  'check_exhausted = load_check ? ctx_read_data\[5\] : work_exhausted;' 'check_exhausted = work_exhausted;') || exit 1
# shellcheck disable=SC2086
run_bench fault_check_from_copy addr_gen_tb FAIL 'accepted past its buffer.s end' \
  tests/addr/addr_gen_tb.sv ${addr_files/rtl\/addr_lane.v/$faulty} || status=1

# Every lane that asks for the context RAM's write port is granted, and only
# the picked lane's entry is written, so the other lanes' line advances are
# lost
faulty=$(fault writes_merged rtl/addr_gen.v 'assign write_grant = write_pick;' 'assign write_grant = write_request;') || exit 1
# shellcheck disable=SC2086
run_bench fault_writes_merged addr_gen_tb FAIL 'line .* placed at .*, where line .* was placed' \
  tests/addr/addr_gen_tb.sv ${addr_files/rtl\/addr_gen.v/$faulty} || status=1

# Frame number, descriptor index and status address in the stream's flops.
# The status address is written a cycle early, from the adder's sum before
# the status slot's. The select already names the bound stream in that
# cycle, so only the write moves.
faulty=$(fault status_early rtl/addr_lane.v '.status_write  (status_due),' '.status_write  (bound),') || exit 1
# shellcheck disable=SC2086
run_bench fault_status_early addr_gen_tb FAIL 'stream .* chunk address .*, expected' \
  tests/addr/addr_gen_tb.sv ${addr_files/rtl\/addr_lane.v/$faulty} || status=1

# The status address is written a cycle late, after the adder has taken
# the next request's operands, and after a close that followed at once
faulty=$(fault status_late rtl/addr_lane.v \
  'reg          status_due;' 'reg          status_due; reg status_late; reg [3:0] late_select;' \
  'status_due <= 1.b0;' 'status_due <= 1'"'"'b0; status_late <= 1'"'"'b0;' \
  'status_due <= bound;' 'status_due <= bound; status_late <= status_due;' \
  'bound_select <= work_select;' 'bound_select <= work_select; late_select <= bound_select;' \
  '.status_select (bound_select),' '.status_select (late_select),' \
  '.status_write  (status_due),' '.status_write  (status_late),') || exit 1
# shellcheck disable=SC2086
run_bench fault_status_late addr_gen_tb FAIL 'stream .* chunk address .*, expected' \
  tests/addr/addr_gen_tb.sv ${addr_files/rtl\/addr_lane.v/$faulty} || status=1

# The status address goes to the stream that the lane serves two cycles
# after the binding, which is another stream when a request of it follows
# the start at once
faulty=$(fault status_stream rtl/addr_lane.v '.status_select (bound_select),' '.status_select (work_select),') \
  || exit 1
# shellcheck disable=SC2086
run_bench fault_status_stream addr_gen_tb FAIL 'stream .* chunk address .*, expected' \
  tests/addr/addr_gen_tb.sv ${addr_files/rtl\/addr_lane.v/$faulty} || status=1

# A close goes on while its answer bus is free, before the status address
# of a binding in the cycle before is written
faulty=$(fault close_early rtl/addr_lane.v 'close_go = ~rsp_request \& ~bound;' 'close_go = ~rsp_request;') || exit 1
# shellcheck disable=SC2086
run_bench fault_close_early addr_gen_tb FAIL 'stream .* chunk address .*, expected' \
  tests/addr/addr_gen_tb.sv ${addr_files/rtl\/addr_lane.v/$faulty} || status=1

# The descriptor index is written as the ring slot, which wraps at the
# ring size
faulty=$(fault index_slot rtl/addr_lane.v \
  '.frame_in      ({work_frame, desc_index}),' '.frame_in      ({work_frame, 1'"'"'b0, ring_slot}),') || exit 1
# shellcheck disable=SC2086
run_bench fault_index_slot addr_gen_tb FAIL 'stream .* record' \
  tests/addr/addr_gen_tb.sv ${addr_files/rtl\/addr_lane.v/$faulty} || status=1

# The frame identity is written into the stream of the queue's head, as the
# stride is read, so the bound stream keeps the number and index of its
# frame before
faulty=$(fault frame_select rtl/addr_stream_regs.v \
  '.enable    (frame_write \& write_select\[s\]),' '.enable    (frame_write \& stride_select[s]),') || exit 1
# shellcheck disable=SC2086
run_bench fault_frame_select addr_gen_tb FAIL 'of the frame before' \
  tests/addr/addr_gen_tb.sv ${addr_files/rtl\/addr_stream_regs.v/$faulty} || status=1

# The count registers of port 1, channel 1 are written in every cycle that
# the lane looks at that channel, not only when it counts, so the flags of
# its other requests reach the record. The sign-off's draw on the
# top-level runs left this mutant alive.
counts_lane=$(fault count_open_lane rtl/addr_lane.v \
  '    .STREAMS (4)' "    .STREAMS (4), .COUNT_OPEN ((PORT == 2'd1) ? 4'b0010 : 4'b0000)") || exit 1
counts_regs=$(fault count_open_regs rtl/addr_stream_regs.v \
  '  parameter STREAMS = 16' "  parameter STREAMS = 16, parameter [STREAMS-1:0] COUNT_OPEN = {STREAMS{1'b0}}" \
  '.enable    (count_write \& write_select\[s\]),' '.enable    ((count_write | COUNT_OPEN[s]) \& write_select[s]),') \
  || exit 1
faulty_files=${addr_files/rtl\/addr_lane.v/$counts_lane}
# shellcheck disable=SC2086
run_bench fault_count_open addr_gen_tb FAIL 'stream 5 record' \
  tests/addr/addr_gen_tb.sv ${faulty_files/rtl\/addr_stream_regs.v/$counts_regs} || status=1

# The lane stays busy for a cycle after the binding, as it did while the
# frame entry was written to the context RAM. Every answer is still right,
# and only the count of requests served beside a status address write
# shows it.
faulty=$(fault bind_held rtl/addr_lane.v \
  'if (bind_now | ~stream_enable)' 'if (bind_now) state <= 4'"'"'d5; else if (~stream_enable)') || exit 1
# shellcheck disable=SC2086
run_bench fault_bind_held addr_gen_tb FAIL 'no status address was written behind a later request' \
  tests/addr/addr_gen_tb.sv ${addr_files/rtl\/addr_lane.v/$faulty} || status=1

# The frame opens only at its status address write, two cycles after the
# binding, so a line queued behind the start finds it closed. ENABLE
# cleared and set again from the binding still sees it open, since six
# cycles of a clear and the next set outlast the two, so stop_bind_tb
# passes on it.
faulty=$(fault open_at_status rtl/addr_lane.v \
  '^      if (bind_now)$' '      if (status_due)' \
  'frame_open <= frame_open | work_select;' 'frame_open <= frame_open | bound_select;') || exit 1
# shellcheck disable=SC2086
run_bench fault_open_at_status addr_gen_tb FAIL 'first line of frame .* refused, expected placed at' \
  tests/addr/addr_gen_tb.sv ${addr_files/rtl\/addr_lane.v/$faulty} || status=1

# ENABLE cleared and set again from the cycle of a binding, while the
# other lanes take lines, and the stopped frame's close. With the frame
# number taken from the queue's head at the binding, the close carries
# the number of no frame start.
# shellcheck disable=SC2086
run_bench stop_bind stop_bind_tb PASS "" tests/addr/stop_bind_tb.sv $addr_files || status=1
faulty=$(fault stop_frame_late rtl/addr_lane.v \
  '.frame_in      ({work_frame, desc_index}),' \
  '.frame_in      ({req_bytes[15:0], desc_index}),') || exit 1
# shellcheck disable=SC2086
run_bench fault_stop_frame_late stop_bind_tb FAIL 'stopped frame of stream 1 closed with accept 1, number 0 ' \
  tests/addr/stop_bind_tb.sv ${addr_files/rtl\/addr_lane.v/$faulty} || status=1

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
