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

. tools/unit_sim.sh
unit_sim_ready || exit 1
UNIT_SIM_TIMEOUT=120
tclsh scripts/kit_cells.tcl "$build/kit_cells.v" ICGx1_ASAP7_75t_R

rtl="rtl/sync_bit.v rtl/clock_gate.v rtl/csi_ecc.v rtl/csi_crc16.v rtl/csi_rx.v rtl/rx_fifo.v
  rtl/csi_unpack.v rtl/csi_line_length.v rtl/csi_beat_builder.v rtl/csi_packer_lane.v rtl/csi_packer.v"

# bench NAME [-GFIRST_PORT=N] FILES...: the bench's file list
bench() {
  local name=$1
  shift
  printf '%s\n' "$@" tests/frontend/frontend_tb.sv "$build/kit_cells.v" > "$build/$name.f"
}

# run NAME EXPECTED PATTERN PLUSARGS...: the last BENCH line must be
# EXPECTED. A pass must end cleanly, and a failure must print PATTERN.
run_bench() {
  local name=$1 expected=$2 pattern=$3 verdict log status=0
  shift 3
  log="$build/run_${name}_$(echo "$*" | tr -c 'a-z0-9=\n' '_').log"
  unit_sim "$build/$name.f" frontend_tb "$@" > "$log" 2>&1 || status=$?
  verdict=$(grep -o '^BENCH [A-Z]*' "$log" | tail -1 || true)
  if [ "$verdict" = "BENCH PASS" ] && { [ $status -ne 0 ] || grep -q "$UNIT_SIM_ERRORS" "$log"; }; then
    verdict="BENCH PASS with simulator errors (exit $status)"
  fi
  if [ "$verdict" != "BENCH $expected" ] || { [ -n "$pattern" ] && ! grep -q "$pattern" "$log"; }; then
    grep -m 5 'ERROR' "$log" || tail -5 "$log"
    echo "FAIL $name $*: ${verdict:-no verdict}, expected BENCH $expected${pattern:+ with \"$pattern\"}"
    return 1
  fi
  if [ -n "$pattern" ]; then
    echo "ok   $name $*: $verdict, $(grep -m1 "$pattern" "$log" | cut -c1-160)"
  else
    echo "ok   $name $*: $verdict $(grep '^FIGURE' "$log" | tr '\n' ' ')"
  fi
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
bench rtl $rtl
for test in ecc crc fifo overflow reset unpack close rate stall ecc_gap cut cut_lines starts; do
  run_bench rtl PASS "" +test=$test +seed=1 || status=1
done
for seed in 1 2 3 4 5 6 7 8; do
  run_bench rtl PASS "" +test=ecc_payload +seed=$seed || status=1
done
run_bench rtl PASS "" +test=reset +seed=2 +far_from_pins=1 || status=1
run_bench rtl PASS "" +test=reset +seed=3 +far_stages=6 || status=1

# The packer of ports 2 and 3
# shellcheck disable=SC2086
bench upper -GFIRST_PORT=2 $rtl
for test in unpack close stall starts; do
  run_bench upper PASS "" +test=$test +seed=4 || status=1
done

# The ECC column of header bit 22 is wrong
files=$(fault ecc rtl/csi_ecc.v "6'b111011, 6'b110111" "6'b111011, 6'b110101") || exit 1
# shellcheck disable=SC2086
bench fault_ecc $files
run_bench fault_ecc FAIL 'ERROR header .* not ' +test=ecc +seed=1 || status=1

# The CRC folds in a wrong polynomial
files=$(fault crc rtl/csi_crc16.v "16'h8408 : 16'h0000" "16'h8401 : 16'h0000") || exit 1
# shellcheck disable=SC2086
bench fault_crc $files
run_bench fault_crc FAIL 'ERROR .*checksum example gives' +test=crc +seed=1 || status=1

# The writer keeps no entry free for the end of a packet
files=$(fault reserve rtl/csi_rx.v "candidate_last \&\& !room_for_two;" "candidate_last \&\& !room_for_one;") || exit 1
# shellcheck disable=SC2086
bench fault_reserve $files
run_bench fault_reserve FAIL 'ERROR port .: entry .*\(of a packet is\|outside a packet\)' +test=overflow +seed=1 || status=1

# The parser takes any word outside a packet for a header, as if there were
# no start flag, so it reads packets in the rest of a packet whose header
# had a double error
files=$(fault sop_ignored rtl/csi_rx.v "assign packet_start = word_valid \&\& word_sop;" \
  "assign packet_start = word_valid \&\& (word_sop || !payload_open);") || exit 1
# shellcheck disable=SC2086
bench fault_sop_ignored $files
run_bench fault_sop_ignored FAIL 'ERROR port 0: unexpected item kind 2 stream 0' +test=ecc_gap +seed=1 || status=1
run_bench fault_sop_ignored FAIL 'ERROR port .: header .* with no packet sent' +test=ecc_payload +seed=1 || status=1

# The parser keeps the packet that a receive reset cut open, and reads the
# words that run on after the reset as its payload
files=$(fault resync rtl/csi_rx.v "^      payload_open <= 1'b0;" "      payload_open <= payload_open;") || exit 1
# shellcheck disable=SC2086
bench fault_resync $files
run_bench fault_resync FAIL 'ERROR port .: entry of kind . outside a packet' +test=reset +seed=1 || status=1

# A start inside a long packet is passed by, so the packet runs on into the
# next one's payload
files=$(fault start_passed rtl/csi_rx.v "assign packet_start = word_valid \&\& word_sop;" \
  "assign packet_start = word_valid \&\& word_sop \&\& !payload_open;") || exit 1
# shellcheck disable=SC2086
bench fault_start_passed $files
run_bench fault_start_passed FAIL 'ERROR port .: entry .* of a packet is' +test=cut +seed=1 || status=1

# A start inside a long packet gets no cut end in the idle cycle ahead of it
files=$(fault no_cut_end rtl/csi_rx.v "assign start_cut = !candidate_valid" "assign start_cut = 1'b0 \&\& !candidate_valid") || exit 1
# shellcheck disable=SC2086
bench fault_no_cut_end $files
run_bench fault_no_cut_end FAIL 'ERROR port .: entry .* of a packet is kind 0' +test=cut +seed=1 || status=1
run_bench fault_no_cut_end FAIL 'ERROR port .: item kind' +test=cut_lines +seed=1 || status=1

# A start right after a payload word leaves that word in, and the packet
# gets no end
files=$(fault no_idle_cut rtl/csi_rx.v "(candidate_kind == KIND_PAYLOAD \&\& early_start)" "(1'b0 \&\& early_start)") || exit 1
# shellcheck disable=SC2086
bench fault_no_idle_cut $files
run_bench fault_no_idle_cut FAIL 'ERROR port .: entry .* of a packet is' +test=cut +seed=1 || status=1

# The header that a start follows at once is counted as a drop, as if the
# FIFO had been full
files=$(fault lost_counted rtl/csi_rx.v "is_header \&\& !early_start \&\& dropped_count" "is_header \&\& dropped_count") || exit 1
# shellcheck disable=SC2086
bench fault_lost_counted $files
run_bench fault_lost_counted FAIL 'ERROR port .: entry 0 of a packet is kind 0 bytes 0 data 14' +test=cut +seed=1 || status=1

# A receive reset alone zeroes the read side's pointer, so what the FIFO
# held is lost and stale entries are read
files=$(fault rx_clear rtl/rx_fifo.v "core_reset \&\& (core_hold_done || rx_reset_core)" \
  "(core_reset \&\& core_hold_done) || rx_reset_core") || exit 1
# shellcheck disable=SC2086
bench fault_rx_clear $files
run_bench fault_rx_clear FAIL 'ERROR port .: entry .* of a packet is' +test=reset +seed=3 +far_stages=6 || status=1

# RAW10 pixels take their low bits from the wrong end of the fifth byte
files=$(fault raw10 rtl/csi_unpack.v "window\[7:0\], window\[33:32\]" "window[7:0], window[39:38]") || exit 1
# shellcheck disable=SC2086
bench fault_raw10 $files
run_bench fault_raw10 FAIL 'ERROR port .: item kind 0 .*, expected kind 0' +test=unpack +seed=1 || status=1

# A frame start carries no frame number, which the address generator
# writes into the frame's context entry for its record
files=$(fault start_number_lost rtl/csi_packer_lane.v "emit_number = {1'b0, word_count};" \
  "emit_number = 17'd0;") || exit 1
# shellcheck disable=SC2086
bench fault_start_number_lost $files
run_bench fault_start_number_lost FAIL 'ERROR port 0: item kind 1 stream 1 .* number 0 .*, expected kind 1 stream 1 .* number 256 ' \
  +test=starts +seed=1 || status=1

# A frame start waits in the FIFO while another channel of its port has a
# frame open
files=$(fault start_waits rtl/csi_packer_lane.v "assign token_free = !token_valid || token_placed;" \
  "assign token_free = (!token_valid || token_placed) \&\& !(short_entry \&\& data_type == 6'h00 \&\& frame_open != 4'd0 \&\& !frame_open[channel]);") || exit 1
# shellcheck disable=SC2086
bench fault_start_waits $files
run_bench fault_start_waits FAIL 'ERROR port 0 round 0: .* items still waiting 40 core cycles after the last packet' +test=starts +seed=1 || status=1

exit $status
