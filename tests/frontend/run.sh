#!/usr/bin/env bash
# Unit bench of the receive front ends, receive FIFOs and packer. Every run
# must pass on the RTL, and each run named below must fail on a copy of the
# RTL with a known fault.
#
# usage: tests/frontend/run.sh [BUILD_DIR]     (default build/frontend/bench)

set -euo pipefail

build=${1:-build/frontend/bench}
mkdir -p "$build"
: "${FLOW_HOME:?FLOW_HOME is not set}"

tclsh scripts/kit_cells.tcl "$build/kit_cells.v" ICGx1_ASAP7_75t_R

rtl="rtl/sync_bit.v rtl/clock_gate.v rtl/csi_ecc.v rtl/csi_crc16.v rtl/csi_rx.v rtl/rx_fifo.v
  rtl/csi_unpack.v rtl/csi_line_length.v rtl/csi_beat_builder.v rtl/csi_packer_lane.v rtl/csi_packer.v"

# build NAME [-GFIRST_PORT=N] FILES...
build_bench() {
  local name=$1
  shift
  verilator --binary --timing -j 2 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
    -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" --top-module frontend_tb \
    -Mdir "$build/obj_$name" "$@" tests/frontend/frontend_tb.sv "$build/kit_cells.v" > "$build/build_$name.log" 2>&1 \
    || { tail -20 "$build/build_$name.log"; echo "FAIL $name: build"; return 1; }
}

# run NAME EXPECTED PLUSARGS...: the last BENCH line must be EXPECTED
run_bench() {
  local name=$1 expected=$2 verdict log
  shift 2
  log="$build/run_${name}_$(echo "$*" | tr -c 'a-z0-9=\n' '_').log"
  timeout 120 "$build/obj_$name/Vfrontend_tb" "$@" > "$log" 2>&1 || true
  verdict=$(grep -o '^BENCH [A-Z]*' "$log" | tail -1 || true)
  if [ "$verdict" != "BENCH $expected" ]; then
    grep -m 5 'ERROR' "$log" || tail -5 "$log"
    echo "FAIL $name $*: ${verdict:-no verdict}, expected BENCH $expected"
    return 1
  fi
  echo "ok   $name $*: $verdict $(grep '^FIGURE' "$log" | tr '\n' ' ')"
}

# fault NAME FILE PATTERN REPLACEMENT: the RTL file list with FILE replaced
# by a copy that holds one known fault
fault() {
  local name=$1 file=$2
  mkdir -p "$build/fault_$name"
  sed "s/$3/$4/" "$file" > "$build/fault_$name/$(basename "$file")"
  if cmp -s "$file" "$build/fault_$name/$(basename "$file")"; then
    echo "FAIL fault $name: the pattern no longer matches $file" >&2
    return 1
  fi
  echo "${rtl/$file/$build/fault_$name/$(basename "$file")}"
}

status=0

# shellcheck disable=SC2086
build_bench rtl $rtl
for test in ecc crc fifo overflow reset unpack close rate stall; do
  run_bench rtl PASS +test=$test +seed=1 || status=1
done
run_bench rtl PASS +test=reset +seed=2 +far_from_pins=1 || status=1
run_bench rtl PASS +test=reset +seed=3 +far_stages=6 || status=1

# The packer of ports 2 and 3
# shellcheck disable=SC2086
build_bench upper -GFIRST_PORT=2 $rtl
for test in unpack close stall; do
  run_bench upper PASS +test=$test +seed=4 || status=1
done

# The ECC column of header bit 22 is wrong
files=$(fault ecc rtl/csi_ecc.v "6'b111011, 6'b110111" "6'b111011, 6'b110101") || exit 1
# shellcheck disable=SC2086
build_bench fault_ecc $files
run_bench fault_ecc FAIL +test=ecc +seed=1 || status=1

# The CRC folds in a wrong polynomial
files=$(fault crc rtl/csi_crc16.v "16'h8408 : 16'h0000" "16'h8401 : 16'h0000") || exit 1
# shellcheck disable=SC2086
build_bench fault_crc $files
run_bench fault_crc FAIL +test=crc +seed=1 || status=1

# The writer keeps no entry free for the end of a packet
files=$(fault reserve rtl/csi_rx.v "candidate_last \&\& !room_for_two;" "candidate_last \&\& !room_for_one;") || exit 1
# shellcheck disable=SC2086
build_bench fault_reserve $files
run_bench fault_reserve FAIL +test=overflow +seed=1 || status=1

# The parser takes the next word after a receive reset for a header, even
# in the middle of a packet
files=$(fault resync rtl/csi_rx.v "(valid_history != 8'd0) ? PARSE_HUNT : PARSE_HEADER" "PARSE_HEADER") || exit 1
# shellcheck disable=SC2086
build_bench fault_resync $files
run_bench fault_resync FAIL +test=reset +seed=1 || status=1

# A receive reset alone zeroes the read side's pointer, so what the FIFO
# held is lost and stale entries are read
files=$(fault rx_clear rtl/rx_fifo.v "core_reset \&\& (core_hold_done || rx_reset_core)" \
  "(core_reset \&\& core_hold_done) || rx_reset_core") || exit 1
# shellcheck disable=SC2086
build_bench fault_rx_clear $files
run_bench fault_rx_clear FAIL +test=reset +seed=3 +far_stages=6 || status=1

# RAW10 pixels take their low bits from the wrong end of the fifth byte
files=$(fault raw10 rtl/csi_unpack.v "window\[7:0\], window\[33:32\]" "window[7:0], window[39:38]") || exit 1
# shellcheck disable=SC2086
build_bench fault_raw10 $files
run_bench fault_raw10 FAIL +test=unpack +seed=1 || status=1

exit $status
