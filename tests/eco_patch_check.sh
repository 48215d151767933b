#!/usr/bin/env bash
# Functional patch of the ECO: self-checked, unchanged by spare cells, failing on damaged copies
#   tests/eco_patch_check.sh ROUTED PATCHED WORK
set -u
cd "$(dirname "$0")/.."

[ $# -eq 3 ] || { echo "usage: tests/eco_patch_check.sh ROUTED PATCHED WORK" >&2; exit 2; }
routed=$1
patched=$2
work=$3
cells=${CELLS_DIR:-build/flow/cells}
macros=${MACRO_LIBS:-$(for macro in fakeregfile_128x64 fakeram7_128x64 fakeregfile_32x46; do
  echo "${FLOW_HOME:?FLOW_HOME is not set}/platforms/asap7/lib/NLDM/$macro.lib"; done)}
cases=tests/cases/eco

for file in "$routed" "$patched" "$cells/libs_ss.txt"; do
  [ -f "$file" ] || { echo "FAIL eco_patch: no $file"; exit 1; }
done
rm -rf "$work" && mkdir -p "$work"
options=(--patched "$patched" --liberty-list "$cells/libs_ss.txt")
for lib in $macros; do
  options+=(--liberty "$lib")
done
passed=0
failed=0

# Patch of the routed netlist, with its self-check
if python3 flow/eco_patch.py --routed "$routed" "${options[@]}" --out "$work/patch.eco" --work "$work/map" \
    > "$work/patch.log" 2>&1; then
  passed=$((passed + 1)); echo "PASS eco_patch/routed: $(grep -c '^gate' "$work/patch.eco") gates"
else
  echo "FAIL eco_patch/routed"; tail -5 "$work/patch.log"; exit 1
fi

# The same netlist with a group of tied-off spare cells
awk -v extra="$cases/spare_cells.v" '/^endmodule/ { while ((getline line < extra) > 0) print line } { print }' \
  "$routed" > "$work/spares.v"
if python3 flow/eco_patch.py --routed "$work/spares.v" "${options[@]}" --out "$work/spares.eco" \
    --work "$work/map_spares" > "$work/spares.log" 2>&1 && cmp -s "$work/patch.eco" "$work/spares.eco"; then
  passed=$((passed + 1)); echo "PASS eco_patch/spares: $(grep -o '[0-9]* spare left out' "$work/spares.log")"
else
  failed=$((failed + 1)); echo "FAIL eco_patch/spares: the patch changed or did not check"
fi

# Damaged copies of the patch
for recipe in "$cases"/*.sed; do
  name=$(basename "$recipe" .sed)
  sed -f "$recipe" "$work/patch.eco" > "$work/$name.eco"
  if cmp -s "$work/patch.eco" "$work/$name.eco"; then
    failed=$((failed + 1)); echo "FAIL eco_patch/$name: the recipe changed nothing"
    continue
  fi
  python3 flow/eco_patch.py --routed "$routed" "${options[@]}" --check "$work/$name.eco" > "$work/$name.log" 2>&1
  status=$?
  if [ "$status" -eq 0 ]; then
    failed=$((failed + 1)); echo "FAIL eco_patch/$name: the check passed"
  elif grep -q 'self-check FAILED' "$work/$name.log"; then
    passed=$((passed + 1)); echo "PASS eco_patch/$name: $(grep -m1 'self-check FAILED' "$work/$name.log")"
  else
    failed=$((failed + 1)); echo "FAIL eco_patch/$name: failed for another reason"; tail -3 "$work/$name.log"
  fi
done

echo "eco_patch_check: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
