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

# A missing input is an error, never a pass
if tclsh flow/cell_list.tcl -check "$work/missing.txt" > /dev/null 2>&1; then
  result bad "missing input fails"
else
  result ok "missing input fails"
fi

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
