#!/usr/bin/env bash
# Proofs on cones of the RTL that the mutants which survive the sign-off draw
# change no output, or runs that show the difference
#   tests/mutant_cones.sh [PROOF...]
set -u
cd "$(dirname "$0")/.."

cases=tests/cases/mutant_cones
work=${MUTANT_CONES_WORK:-build/mutant_cones}
seconds=${MUTANT_CONES_SECONDS:-1800}
parallel=${MUTANT_CONES_JOBS:-2}

# A miter compares two copies of a cone of the RTL: the gold one as written,
# the gate one with the patch and the parameters given. "proved" proofs must
# be proved, and "counterexample" ones must find the difference on a bad input.
#   name patch cone top gold_parameters gate_parameters expected
proofs="
counters_rise frames_dropped_reset counters_cone.v counters_cone - - proved
counters_fall frames_dropped_reset counters_cone.v counters_cone TEST_MODE_ON_FALL=1 TEST_MODE_ON_FALL=1 proved
counters_short frames_dropped_reset counters_cone.v counters_cone LOW_EDGES=1 LOW_EDGES=1 counterexample
packer_dword7 beat_builder_dword7 packer_cone.v packer_cone - - proved
packer_dword7_bytes beat_builder_dword7 packer_cone.v packer_cone BYTE_RULE=0 BYTE_RULE=0 counterexample
request_frame - buffer_cone.v buffer_cone - OTHER_NUMBER=1 proved
request_frame_lines - buffer_cone.v buffer_cone - OTHER_NUMBER=2 counterexample
"

# A frame end now carries 0 in its line byte count field, and request_frame
# shows that the buffer ignores that field on a frame end.

# The packer's frame-number registers are gone from the RTL, and the sign-off
# no longer draws the frame-end hold of stream 7 or the buffer front's filling
# state, so packer_number, buffer_end_hold and buffer_filling went with their
# files.

for tool in yosys yosys-abc; do
  command -v $tool > /dev/null || { echo "mutant_cones: $tool is not installed"; exit 1; }
done

# Only the proofs named on the command line, if any
if [ $# -gt 0 ]; then
  chosen=""
  for name in "$@"; do
    entry=$(echo "$proofs" | grep "^$name ")
    [ -n "$entry" ] || { echo "mutant_cones: no proof $name"; exit 2; }
    chosen="$chosen$entry"$'\n'
  done
  proofs=$chosen
fi

rm -rf "$work"
mkdir -p "$work" || exit 1
root=$(pwd)

# One copy of the RTL and its kit cells, mutated or not, read for one top
read_copy() {
  local rtl=$1 top=$2 parameters=$3 as=$4
  local overrides=""
  if [ "$parameters" != "-" ]; then
    overrides="-G ${parameters//,/ -G }"
  fi
  cat <<EOF
read_slang --top $top $overrides --single-unit --ignore-timing --ignore-assertions $rtl/*.v $root/$cases/$cone $root/$cases/formal_cells.v $root/$cases/macro_boxes.v
hierarchy -top $top
proc
flatten
expose -evert t:fakeregfile_128x64 t:fakeregfile_32x46 t:fakeram7_128x64
rename $top $as
design -stash $as
EOF
}

run_proof() {
  local name=$1 patch=$2 cone=$3 top=$4 gold_parameters=$5 gate_parameters=$6
  local dir=$work/$name
  local start=$(date +%s)
  mkdir -p "$dir/gold" "$dir/gate"
  cp -r rtl "$dir/gold/"
  cp -r rtl "$dir/gate/"
  # A patch must apply at its own lines, so that it is still the drawn mutant
  if [ "$patch" != "-" ]; then
    patch -p1 -F0 -d "$dir/gate" < "$cases/$patch.patch" > "$dir/patch.log" 2>&1 \
      && ! grep -q "offset\|fuzz" "$dir/patch.log" \
      || { echo "patch" > "$dir/result"; return; }
  fi

  # Miter of the two copies
  {
    read_copy "$root/$dir/gold/rtl" "$top" "$gold_parameters" gold
    read_copy "$root/$dir/gate/rtl" "$top" "$gate_parameters" gate
    echo "design -copy-from gold -as gold gold"
    echo "design -copy-from gate -as gate gate"
    echo "miter -equiv -flatten -make_assert gold gate miter"
    echo "hierarchy -top miter"

    # From a start of zeros, with every register on one global step so
    # that each step may be a clock edge
    cat <<EOF
memory_map
opt -fast
async2sync
clk2fflogic
opt -fast
techmap
opt -fast
setundef -undriven -anyseq
setundef -init -zero
opt_clean
dffunmap
abc -g AND
opt_clean
write_aiger -zinit -map $root/$dir/miter.aim $root/$dir/miter.aig
EOF
  } > "$dir/miter.ys"
  (cd "$dir" && yosys -q -l miter.log miter.ys > /dev/null 2>&1) || { echo "yosys" > "$dir/result"; return; }

  # Signal correspondence merges the registers that are equal in both
  # copies, and property-directed reachability decides the rest
  timeout $((seconds + 600)) yosys-abc -c "read_aiger $dir/miter.aig; fold; strash; scorr; dc2; scorr; pdr -T $seconds" \
    > "$dir/abc.log" 2>&1
  local result
  if grep -q "^Property proved" "$dir/abc.log"; then
    result=proved
  elif grep -q "was asserted in frame" "$dir/abc.log"; then
    result="counterexample $(grep -o 'asserted in frame [0-9]*' "$dir/abc.log" | head -1)"
  else
    result=undecided
  fi
  echo "$result $(( $(date +%s) - start ))" > "$dir/result"
}

while read -r name patch cone top gold_parameters gate_parameters expected; do
  [ -n "$name" ] || continue
  while [ "$(jobs -rp | wc -l)" -ge "$parallel" ]; do
    wait -n
  done
  run_proof "$name" "$patch" "$cone" "$top" "$gold_parameters" "$gate_parameters" &
done <<< "$proofs"
wait

failed=0
total=0
while read -r name patch cone top gold_parameters gate_parameters expected; do
  [ -n "$name" ] || continue
  total=$((total + 1))
  read -r result < "$work/$name/result" || result="no result"
  seconds_taken=${result##* }
  outcome=${result% *}
  if [ "${outcome%% *}" = "$expected" ]; then
    echo "PROOF $name PASS: $outcome (${seconds_taken} s)"
  else
    failed=$((failed + 1))
    echo "PROOF $name FAIL: $outcome, expected $expected (logs in $work/$name)"
  fi
done <<< "$proofs"

echo "mutant_cones: $((total - failed)) of $total proofs as expected"
[ $failed -eq 0 ]
