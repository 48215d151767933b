#!/bin/sh
# Ready-to-header latency of egress: the unit bench on three seeds, and then
# once with late credits, which must fail on the bound.
#
# usage: tests/egress_latency.sh BUILD_DIR
set -eu

build=${1:?usage: egress_latency.sh BUILD_DIR}
root=$(cd "$(dirname "$0")/.." && pwd)
mkdir -p "$build"
. "$root/tools/unit_sim.sh"
unit_sim_ready

tclsh "$root/scripts/kit_cells.tcl" "$build/kit_cells.v" ICGx1_ASAP7_75t_R
printf '%s\n' "$root/tests/egress_latency_tb.sv" "$root"/rtl/egress*.v "$root/rtl/clock_gate.v" \
  "$build/kit_cells.v" > "$build/bench.f"

# A pass ends cleanly with BENCH PASS and nothing failed
status=0
for seed in 1 2 3; do
  run=0
  unit_sim "$build/bench.f" egress_latency_tb +seed=$seed > "$build/seed$seed.log" 2>&1 || run=$?
  if [ $run -eq 0 ] && grep -q '^BENCH PASS' "$build/seed$seed.log" \
     && ! grep -q "^BENCH FAIL\|$UNIT_SIM_ERRORS" "$build/seed$seed.log"; then
    echo "ok   seed $seed: $(grep '^FIGURE' "$build/seed$seed.log")"
  else
    echo "FAIL seed $seed (exit $run)"; tail -5 "$build/seed$seed.log"; status=1
  fi
done

# Credits held back past the bound must be seen to fail
unit_sim "$build/bench.f" egress_latency_tb +seed=1 +credit_delay=12 > "$build/late.log" 2>&1 || true
if grep -q '^BENCH FAIL' "$build/late.log" && grep -q '^ERROR .*ready-to-header latency .* limit 9' "$build/late.log"; then
  echo "ok   late credits: BENCH FAIL as required, $(grep -m1 '^ERROR .*ready-to-header latency' "$build/late.log")"
else
  echo "FAIL late credits: no failure on the bound"; tail -5 "$build/late.log"; status=1
fi
exit $status
