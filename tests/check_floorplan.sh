#!/usr/bin/env bash
# The floorplan check passes on the placed design and fails on a damaged
# copy and on wrong settings. Run from make, which gives PNR_CMD.
set -u
cd "$(dirname "$0")/.."
: "${PNR_CMD:?run from make}"
: "${LAYOUT_DIR:?run from make}"

work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
passed=0
failed=0
result() {
  if [ "$1" = ok ]; then passed=$((passed + 1)); echo "PASS $2"; else failed=$((failed + 1)); echo "FAIL $2"; fi
}

# Placed design, with the items that signoff/pending lists left open
summary='^check_floorplan: [0-9]+ passed, [0-9]+ failed'
if $PNR_CMD flow/check_floorplan.tcl > "$work/good.log" 2>&1; then
  result ok "placed design meets the targets"
elif bash scripts/pending_judge.sh "$work/good.log" floorplan/ "$summary"; then
  result ok "placed design meets the targets but those pending"
else
  result bad "placed design meets the targets"
fi

# Damaged copy
if ! $PNR_CMD tests/cases/bad_floorplan.tcl > "$work/damage.log" 2>&1; then
  tail -5 "$work/damage.log"
  result bad "damaged copy written"
else
  if CHECK_STAGE=bad_place $PNR_CMD flow/check_floorplan.tcl > "$work/bad.log" 2>&1; then
    result bad "damaged copy refused"
  else
    result ok "damaged copy refused"
  fi
  for item in macros/buffer_columns pins/edges pins/fabric_layers pins/receive_sop scan/chains outline/frozen; do
    if grep -q "^FAIL $item" "$work/bad.log"; then result ok "caught $item"; else result bad "caught $item"; fi
  done
  if bash scripts/pending_judge.sh "$work/bad.log" floorplan/ "$summary" > "$work/judge.log" 2>&1; then
    result bad "damaged copy refused past the pending list"
  else
    result ok "damaged copy refused past the pending list"
  fi
fi
rm -f "$LAYOUT_DIR/bad_place.odb" "$LAYOUT_DIR/bad_place.def"

# Settings off target
sed 's/^set start_utilization .*/set start_utilization 0.60/; s/^set scan_chain_max .*/set scan_chain_max 800/' \
  flow/settings.tcl > "$work/settings.tcl"
if FLOW_SETTINGS="$work/settings.tcl" $PNR_CMD flow/check_floorplan.tcl > "$work/settings.log" 2>&1; then
  result bad "wrong settings refused"
else
  result ok "wrong settings refused"
fi
for item in settings/utilization settings/scan; do
  if grep -q "^FAIL $item" "$work/settings.log"; then result ok "caught $item"; else result bad "caught $item"; fi
done

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
