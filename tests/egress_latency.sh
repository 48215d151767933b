#!/bin/sh
# Ready-to-header latency of egress: builds the unit bench, runs it on three
# seeds, and then once with late credits, which must fail.
#
# usage: tests/egress_latency.sh BUILD_DIR
set -eu

build=${1:?usage: egress_latency.sh BUILD_DIR}
root=$(cd "$(dirname "$0")/.." && pwd)
mkdir -p "$build"
command -v verilator >/dev/null || { echo "egress_latency: verilator not found" >&2; exit 1; }

tclsh "$root/scripts/kit_cells.tcl" "$build/kit_cells.v" ICGx1_ASAP7_75t_R
verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
  --top-module egress_latency_tb --Mdir "$build/obj" -o bench \
  "$root/tests/egress_latency_tb.sv" "$root"/rtl/egress*.v "$root/rtl/clock_gate.v" \
  "$build/kit_cells.v" > "$build/build.log" 2>&1 \
  || { tail -20 "$build/build.log"; echo "egress_latency: build failed"; exit 1; }

status=0
for seed in 1 2 3; do
  "$build/obj/bench" +seed=$seed > "$build/seed$seed.log" 2>&1 || true
  if grep -q '^BENCH PASS' "$build/seed$seed.log" && ! grep -q '^BENCH FAIL' "$build/seed$seed.log"; then
    echo "ok   seed $seed: $(grep '^FIGURE' "$build/seed$seed.log")"
  else
    echo "FAIL seed $seed"; tail -5 "$build/seed$seed.log"; status=1
  fi
done

# Credits held back past the bound must be seen to fail
"$build/obj/bench" +seed=1 +credit_delay=12 > "$build/late.log" 2>&1 || true
if grep -q '^BENCH FAIL' "$build/late.log"; then
  echo "ok   late credits: BENCH FAIL as required"
else
  echo "FAIL late credits passed"; status=1
fi
exit $status
