#!/usr/bin/env bash
# The flow stops on a constraint that matches nothing, an open endpoint,
# an unconnected supply pin and an illegal macro. Run from make, which
# gives PNR_CMD and the build folders.
set -u
cd "$(dirname "$0")/.."
: "${PNR_CMD:?run from make}"

work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
passed=0
failed=0

# A query that matches nothing, and a lost input budget
cp "$FUNC_SDC" "$work/nothing.sdc"
echo 'set_false_path -to [get_cells {no_such_register*}]' >> "$work/nothing.sdc"
grep -v 'set_input_delay .* \$receive_inputs' "$FUNC_SDC" > "$work/open.sdc"

expect_stop() {
  local guard=$1 sdc=$2 message=$3
  if GUARD=$guard FUNC_SDC=$sdc $PNR_CMD tests/cases/flow_guard.tcl > "$work/$guard.log" 2>&1; then
    failed=$((failed + 1)); echo "FAIL $guard: the flow went on"
  elif grep -q "$message" "$work/$guard.log"; then
    passed=$((passed + 1)); echo "PASS $guard"
  else
    failed=$((failed + 1)); echo "FAIL $guard: stopped for another reason"; tail -3 "$work/$guard.log"
  fi
}

expect_stop sdc "$work/nothing.sdc" "constraint matches nothing"
expect_stop endpoint "$work/open.sdc" "leave endpoints or clocks open"
expect_stop supply "$FUNC_SDC" "supply pins are not connected"
expect_stop macro "$FUNC_SDC" "overlap"

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
