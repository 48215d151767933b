#!/usr/bin/env bash
# The approved list passes its own check, and every injected banned cell is caught
set -u
cd "$(dirname "$0")/.."

work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
passed=0
failed=0

result() {
  if [ "$1" = ok ]; then
    passed=$((passed + 1))
    echo "PASS $2"
  else
    failed=$((failed + 1))
    echo "FAIL $2"
  fi
}

# Build
if tclsh flow/cell_list.tcl "$work/cells" > "$work/build.log" 2>&1; then
  result ok "list builds from the installed Liberty"
else
  cat "$work/build.log"
  result bad "list builds from the installed Liberty"
  echo "$passed passed, $((failed + 1)) failed"
  exit 1
fi

# Clean list
if tclsh flow/cell_list.tcl -check "$work/cells/approved.txt" "$work/cells" > "$work/clean.log"; then
  result ok "approved list is clean"
else
  cat "$work/clean.log"
  result bad "approved list is clean"
fi

# Approved list with banned cells injected
cp "$work/cells/approved.txt" "$work/bad.txt"
grep -v '^#' tests/cases/banned_cells.txt >> "$work/bad.txt"
if tclsh flow/cell_list.tcl -check "$work/bad.txt" "$work/cells" > "$work/bad.log"; then
  result bad "injected list is refused"
else
  result ok "injected list is refused"
fi
for cell in $(grep -v '^#' tests/cases/banned_cells.txt); do
  if grep -q "^BANNED $cell:" "$work/bad.log"; then
    result ok "caught $cell"
  else
    result bad "caught $cell"
  fi
  if grep -qx "$cell" "$work/cells/approved.txt"; then
    result bad "$cell kept off the approved list"
  fi
done

# Cells that the rules keep are on the list and pass the check
for cell in $(grep -v '^#' tests/cases/kept_cells.txt); do
  if grep -qx "$cell" "$work/cells/approved.txt"; then
    result ok "$cell approved"
  else
    result bad "$cell approved"
  fi
done
grep -v '^#' tests/cases/kept_cells.txt > "$work/kept.txt"
if tclsh flow/cell_list.tcl -check "$work/kept.txt" "$work/cells" > "$work/kept.log"; then
  result ok "kept cells pass the check"
else
  cat "$work/kept.log"
  result bad "kept cells pass the check"
fi

# A netlist with one banned instance is refused
printf 'module top;\n  AO221x1_ASAP7_75t_R u_bad (.A1(a));\n  INVx1_ASAP7_75t_R u_good (.A(a));\nendmodule\n' > "$work/bad.v"
if tclsh flow/cell_list.tcl -check "$work/bad.v" "$work/cells" > "$work/bad_netlist.log"; then
  result bad "netlist with a banned instance is refused"
else
  result ok "netlist with a banned instance is refused"
fi

# A missing input is an error, never a pass
if tclsh flow/cell_list.tcl -check "$work/missing.txt" > /dev/null 2>&1; then
  result bad "missing input fails"
else
  result ok "missing input fails"
fi

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
