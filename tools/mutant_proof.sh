#!/bin/sh
# Equivalence of a mutated copy of the RTL with the synthesized netlist of the RTL as written
set -eu

patch_file=$1
out=$2
name=$(basename "$patch_file" .patch)

rm -rf "$out"
mkdir -p "$out/in" "$out/copy"
cp -r rtl "$out/copy/"
patch -s -p1 -d "$out/copy" < "$patch_file"

# Reference of the mutated RTL
lib_flags=""
lib_list=""
for lib in $EQUIV_LIBS; do
  lib_flags="$lib_flags --lib $lib"
  lib_list="$lib_list${lib_list:+, }'$lib'"
done
"${GATESYN:-gatesyn}" ref --top "$DESIGN_TOP" $lib_flags --remove-port scan_out --ignore-assertions --threads "$THREADS" \
  -o "$out/in/ref.v" "$out"/copy/rtl/*.v > "$out/ref.log" 2>&1 || { tail -20 "$out/ref.log"; exit 1; }

# The unmutated netlist, with the stages of its synthesis as hints
tclsh flow/drop_port.tcl "$SYNTH_DIR/$DESIGN_TOP.v" scan_out > "$out/in/netlist.v"
cp -r "$SYNTH_DIR/stages" "$out/in/stages"

# Inputs that the patch asks to hold, from its lines 'hold: NAME=VALUE'
constants="scan_en: 0"
for hold in $(sed -n 's/^hold: *//p' "$patch_file"); do
  constants="$constants, ${hold%%=*}: ${hold#*=}"
done
sed -e "s|@LIBERTY@|[$lib_list]|" -e "s|^constants:.*|constants: {$constants}|" tools/equiv.yaml > "$out/job.yaml"
echo "threads: $THREADS" >> "$out/job.yaml"

# eqcheck refuses a path through the build link, so it runs in the real folder
cd "$(readlink -f "$out")"
status=0
"${EQCHECK:-eqcheck}" --config job.yaml > eqcheck.out 2>&1 || status=$?
verdict=$(grep -o 'Verdict: .*' eqcheck.out | head -1)
echo "$name: ${verdict:-no verdict, exit $status}"
exit $status
