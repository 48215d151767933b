#!/usr/bin/env bash
# Receive reset, overflow drop and stop cases of the top-level testbench, each run alone
#   tests/eco/receive_cases.sh RTL_DIR TB_DIR
set -u
cd "$(dirname "$0")/../.."

[ $# -eq 2 ] || { echo "usage: tests/eco/receive_cases.sh RTL_DIR TB_DIR" >&2; exit 2; }
rtl=$(readlink -f "$1")
tb=$(readlink -f "$2")
[ -d "$rtl" ] || { echo "receive_cases: no RTL folder $1"; exit 2; }
[ -f "$tb/csidma_tb.sv" ] || { echo "receive_cases: no testbench in $2"; exit 2; }
work=${RECEIVE_CASES_WORK:-build/receive_cases}
. tools/bench_sim.sh

cases="reset_rx:rx_offsets reset_rx:rx_line_words reset_rx:rx_backlog reset_rx:rx_backlog_cut reset_rx:rx_drops
overflow:drops_quiet stream_stop:stop_ecc"

rm -rf "$work"
mkdir -p "$work" || exit 1

# Kit cells that the RTL instantiates
cells=$(grep -ho '\b[A-Za-z0-9]*_ASAP7_75t_[RL]\b' "$rtl"/*.v | sort -u)
tclsh scripts/kit_cells.tcl "$work/kit_cells.v" $cells > "$work/cells.log" 2>&1 \
  || { cat "$work/cells.log"; echo "receive_cases: no cell models"; exit 1; }

{
  printf '+incdir+%s\n' "$tb"
  printf '%s\n' "$rtl"/*.v
  printf '%s\n' "$(readlink -f rtl/macros)"/*.v
  printf '%s\n' "$work/kit_cells.v"
  for file in csidma_ref.sv csidma_scoreboard.sv csidma_agents.sv csidma_tb.sv; do
    printf '%s\n' "$tb/$file"
  done
} > "$work/files.f"

failed=0
total=0
for entry in $cases; do
  test=${entry%%:*}
  name=${entry#*:}
  log=$work/$name.log
  total=$((total + 1))
  start=$(date +%s)
  bench_sim "$work/files.f" "+test=$test" "+case=$name" > "$log" 2>&1
  status=$?
  seconds=$(( $(date +%s) - start ))
  verdict=$(grep "^CASE $name \(PASS\|FAIL\)" "$log" | tail -1)
  if [ $status -eq 0 ] && [ "${verdict#CASE $name }" = PASS ] && [ "$(tail -1 "$log")" = "BENCH PASS" ]; then
    echo "CASE $name PASS (${seconds} s)"
  else
    failed=$((failed + 1))
    reason=${verdict#CASE $name FAIL }
    if [ -z "$verdict" ] || [ "$reason" = PASS ]; then
      reason=$(grep -m1 '^ERROR' "$log" || echo "exit $status, see $log")
    fi
    echo "CASE $name FAIL $reason"
  fi
done

echo "receive_cases: $((total - failed)) of $total cases passed (logs in $work)"
[ $failed -eq 0 ]
