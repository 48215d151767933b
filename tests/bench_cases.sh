#!/usr/bin/env bash
# Named cases of the top-level testbench, each run alone at each seed, four at a time
#   tests/bench_cases.sh RTL_DIR TB_DIR [CASE...]
set -u
cd "$(dirname "$0")/.."

[ $# -ge 2 ] || { echo "usage: tests/bench_cases.sh RTL_DIR TB_DIR [CASE...]" >&2; exit 2; }
rtl=$(readlink -f "$1")
tb=$(readlink -f "$2")
shift 2
[ -d "$rtl" ] || { echo "bench_cases: no RTL folder $1"; exit 2; }
[ -f "$tb/csidma_tb.sv" ] || { echo "bench_cases: no testbench in $2"; exit 2; }
work=${BENCH_CASES_WORK:-build/bench_cases}
parallel=${BENCH_CASES_JOBS:-4}
seeds=${BENCH_CASES_SEEDS:-1 2 3}
for seed in $seeds; do
  [[ $seed =~ ^[1-9][0-9]*$ ]] || { echo "bench_cases: seed $seed is not a positive number"; exit 2; }
done
. tools/bench_sim.sh

# Macros of the bench: BENCH_CASES_DEFINES lists them,
# BENCH_CASES_NO_SOP=1 adds CSIDMA_TB_NO_SOP for an RTL whose receive
# ports have no csiN_sop, as release 2.0's, and BENCH_CASES_NO_LANES=1 adds
# CSIDMA_TB_NO_LANES for an RTL whose address generator has no lanes, as
# releases 2.0 to 3.1
defines=${BENCH_CASES_DEFINES:-}
[ "${BENCH_CASES_NO_SOP:-0}" = 1 ] && defines="$defines CSIDMA_TB_NO_SOP"
[ "${BENCH_CASES_NO_LANES:-0}" = 1 ] && defines="$defines CSIDMA_TB_NO_LANES"
for define in $defines; do
  [[ $define =~ ^[A-Za-z_][A-Za-z0-9_]*(=[A-Za-z0-9_]*)?$ ]] || { echo "bench_cases: bad define $define"; exit 2; }
done

# Release 1.2's stop and restart cases, release 1.3's receive cases, then
# release 2.0's: egress order against a waiting read, split completions on
# every tag, ring sizes and the test-mode exit. Last, the cases from the
# review of 2.0: an error completion with a read held in egress, RING_SIZE
# at a drain's end and a stop across a frame start's binding. Then the
# faults of 2.0 found after it: frame events of all ports at the packet
# spacing, packets taken only at csiN_sop, and a stop in a frame's last
# line. Then frame starts and frame ends on many channels of every port at
# the packet spacing, and a receive reset around the sop that cuts a line.
# Then a port's second frame end offered while its first close waits behind
# frame starts of the other front end's ports, and lines with no byte to
# write. Then a frame end's close queued when its channel's next frame
# start arrives, frame starts and ends with no line between on one channel,
# a stop while a frame start waits in its port's request queue, and frame
# starts on one channel with no frame end between them. Then short lines,
# empty frames and repeated frame starts with no frame end on every port
# at the packet spacing, and a storm of 41 frame starts on one channel of
# every port.
# starts_no_end_phases sends runs of three, four and seven frame starts with
# no frame end at 16 phases of rx_clk against core_clk.
# overrun_flags sends one-beat lines with a CRC or length error past the end
# of every stream's buffer, whose records carry OVERRUN alone.
# The twelve runs of the sign-off bench follow whole, each as a case named
# after its run, so that they too run with the design watch.
cases="stream_stop:restart_record stream_stop:restart_line stream_stop:restart_reads stream_stop:restart_chunk
reset_core:reset_drain completions:held_read
reset_rx:rx_offsets reset_rx:rx_line_words reset_rx:rx_backlog reset_rx:rx_backlog_cut reset_rx:rx_drops
overflow:drops_quiet stream_stop:stop_ecc
completions:read_credit_wait completions:read_after_posted completions:read_turn_overtake completions:split_tags
stream_stop:ring_size_restart stream_stop:ring_size_enable reset_rx:test_mode_exit
completions:error_held_read stream_stop:ring_size_drain stream_stop:stop_binding
overflow:boundary_ports overflow:boundary_channels errors:ecc_gap errors:sop_cut reset_rx:rx_release
stream_stop:stop_last_line
overflow:boundary_starts overflow:boundary_starts_two overflow:boundary_ends reset_rx:sop_reset
overflow:boundary_closes formats:empty_lines
overflow:starts_behind_close overflow:starts_repeat stream_stop:start_stop_waiting
overflow:starts_no_end
overflow:short_lines overflow:short_lines_sweep overflow:empty_frames overflow:empty_frames_run overflow:starts_no_end_run
overflow:starts_no_end_phases errors:overrun_flags
overflow:starts_storm
workload:workload backlog:backlog formats:formats errors:errors completions:completions reset_core:reset_core
reset_rx:reset_rx resets_random:resets_random overflow:overflow registers:registers no_descriptor:no_descriptor
stream_stop:stream_stop"

# Listed misses of the RTL as written: a case that fails for a fault not
# yet fixed, and the first error that it must print. Such a run counts as a
# miss while it fails exactly so, and fails the script once it passes or
# fails otherwise. BENCH_CASES_MISSES=none takes the list off, for other RTL.
# starts_storm overflows the receive FIFOs of every port. A frame start
# that closes an open frame with NO_END takes its lane about 8 core cycles
# alone and about 12 while all four lanes do so, since the closes' record
# answers to one bank go three cycles apart, against 6.4 cycles for each
# such packet at the packet spacing. With a line after them, four frame
# starts in a row on one channel of every port pass and five overflow, and
# on one port alone ten passed at seed 1. The starts lost first, and so the
# record that shows it, change with the seed. It is kept as a limit of the
# block, because frame starts with no frame end between them are a camera
# error.
misses="starts_storm=status record of frame [0-9]* of stream [0-9]* (descriptor [0-9]*, number [0-9]*, buffer 0x[0-9a-f]*): frame number [0-9]*"
[ "${BENCH_CASES_MISSES:-}" = none ] && misses=""

listed_miss() {
  local entry
  for entry in $(echo "$misses" | sed 's/=.*//'); do
    [ "$entry" = "$1" ] && { echo "$misses" | sed -n "s/^$1=//p"; return 0; }
  done
  return 1
}

# Only the cases named on the command line, if any
if [ $# -gt 0 ]; then
  chosen=""
  for name in "$@"; do
    entry=$(echo $cases | tr ' ' '\n' | grep ":$name\$")
    [ -n "$entry" ] || { echo "bench_cases: no case $name"; exit 2; }
    chosen="$chosen $entry"
  done
  cases=$chosen
fi

rm -rf "$work"
mkdir -p "$work" || exit 1

# Kit cells that the RTL instantiates
cells=$(grep -ho '\b[A-Za-z0-9]*_ASAP7_75t_[RL]\b' "$rtl"/*.v | sort -u)
tclsh scripts/kit_cells.tcl "$work/kit_cells.v" $cells > "$work/cells.log" 2>&1 \
  || { cat "$work/cells.log"; echo "bench_cases: no cell models"; exit 1; }

{
  printf '+incdir+%s\n' "$tb"
  for define in $defines; do
    printf '+define+%s\n' "$define"
  done
  printf '%s\n' "$rtl"/*.v
  printf '%s\n' "$(readlink -f rtl/macros)"/*.v
  printf '%s\n' "$work/kit_cells.v"
  for file in csidma_ref.sv csidma_scoreboard.sv csidma_agents.sv csidma_tb.sv csidma_tb_watch.sv; do
    printf '%s\n' "$tb/$file"
  done
} > "$work/files.f"

# The simulator's own seed follows the testbench's
run_case() {
  local test=$1
  local name=$2
  local seed=$3
  local start=$(date +%s)
  BENCH_SIM_SEED=$seed bench_sim "$work/files.f" "+test=$test" "+case=$name" "+seed=$seed" \
    > "$work/$name.seed$seed.log" 2>&1
  echo "$? $(( $(date +%s) - start ))" > "$work/$name.seed$seed.status"
}

for entry in $cases; do
  for seed in $seeds; do
    # Polled rather than wait -n, which once stopped the script with an
    # unbound variable under set -u (bash 5.2)
    while [ "$(jobs -rp | wc -l)" -ge "$parallel" ]; do
      sleep 0.5
    done
    run_case "${entry%%:*}" "${entry#*:}" "$seed" &
  done
done
wait

# A run passes on its case's PASS line, exit 0 and BENCH PASS last. One
# that ends without the bench's own verdict (build error, missing
# simulator, crash) says so, so that no check counts it as caught.
failed=0
missed=0
total=0
for entry in $cases; do
  name=${entry#*:}
  for seed in $seeds; do
    log=$work/$name.seed$seed.log
    total=$((total + 1))
    status=""
    seconds=""
    read -r status seconds 2> /dev/null < "$work/$name.seed$seed.status"
    verdict=$(grep "^CASE $name \(PASS\|FAIL\)" "$log" 2> /dev/null | tail -1)
    expected=$(listed_miss "$name") || expected=""
    if [ "$status" = 0 ] && [ "${verdict#CASE $name }" = PASS ] && [ "$(tail -1 "$log")" = "BENCH PASS" ]; then
      if [ -n "$expected" ]; then
        failed=$((failed + 1))
        echo "CASE $name seed $seed FAIL a listed miss passes: take it off the list"
      else
        echo "CASE $name seed $seed PASS (${seconds} s)"
      fi
    elif [ -n "$expected" ] && [ "$(tail -1 "$log")" = "BENCH FAIL" ] &&
         echo "$verdict" | grep -q "FAIL [0-9]* errors, first: $expected\$"; then
      missed=$((missed + 1))
      echo "CASE $name seed $seed MISS ${verdict#CASE $name FAIL } (listed)"
    else
      failed=$((failed + 1))
      reason=${verdict#CASE $name FAIL }
      if ! grep -q '^BENCH \(PASS\|FAIL\)$' "$log" 2> /dev/null; then
        reason="no verdict, exit ${status:-unknown}, see $log"
      elif [ -z "$verdict" ] || [ "$reason" = PASS ]; then
        reason=$(grep -m1 '^ERROR' "$log" || echo "exit $status, see $log")
      fi
      echo "CASE $name seed $seed FAIL $reason"
    fi
  done
done

echo "bench_cases: $((total - failed - missed)) of $total runs passed, $missed listed misses," \
  "$(echo $cases | wc -w) cases at seeds $(echo $seeds) (logs in $work)"
[ $failed -eq 0 ]
