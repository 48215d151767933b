#!/usr/bin/env bash
# The views check passes on the built views and fails on bad copies of them.
# Run after make views, with LAYOUT_DIR as make sets it.
set -u
cd "$(dirname "$0")/.."
: "${LAYOUT_DIR:?run after make views}"
views=${VIEWS_DIR:-$(dirname "$LAYOUT_DIR")/views}
def=$LAYOUT_DIR/final.def

work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
passed=0
failed=0

# Links to the built views, one of which the case then replaces
fresh_copy() {
  rm -rf "$work/views" && mkdir "$work/views"
  for file in "$views"/csidma*; do
    ln -s "$(readlink -f "$file")" "$work/views/"
  done
  rm -f "$work/views/$1"
}

expect_fail() {
  local name=$1 pattern=$2
  tclsh signoff/checks/views.tcl "$work/views" "$def" > "$work/$name.log" 2>&1
  local status=$?
  if [ "$status" -eq 0 ]; then
    failed=$((failed + 1)); echo "FAIL views/$name: the check passed"
  elif grep -q "$pattern" "$work/$name.log"; then
    passed=$((passed + 1)); echo "PASS views/$name"
  else
    failed=$((failed + 1)); echo "FAIL views/$name: failed for another reason"; tail -3 "$work/$name.log"
  fi
}

# Built views
if tclsh signoff/checks/views.tcl "$views" "$def" > "$work/good.log" 2>&1; then
  passed=$((passed + 1)); echo "PASS views/built"
else
  failed=$((failed + 1)); echo "FAIL views/built: $(grep -m1 '^FAIL' "$work/good.log")"
fi

# The slow model handed over as the fast one
fresh_copy csidma_ff.lib
ln -s "$(readlink -f "$views/csidma_ss.lib")" "$work/views/csidma_ff.lib"
expect_fail slow_as_fast '^FAIL views/clock_to_output/fab_tx_valid'

# Single-cycle outputs: a slow model without the arcs of axil_awready, one
# with them from rx_clk, and one whose late arc is the 0.2 ns longer path
# from the ctl_clk flops
fresh_copy csidma_ss.lib
awk '/^    pin\("axil_awready"\)/ { inside = 1 } inside && /^      timing\(\) \{/ { skip = 1 } !skip { print }
  skip && /^      \}$/ { skip = 0 } inside && /^    \}$/ { inside = 0 }' "$views/csidma_ss.lib" > "$work/views/csidma_ss.lib"
expect_fail single_cycle_no_arc '^FAIL views/single_cycle/ss.*axil_awready has no arc from core_clk'

fresh_copy csidma_ss.lib
awk '/^    pin\("axil_awready"\)/ { inside = 1 } inside { sub(/related_pin : "core_clk"/, "related_pin : \"rx_clk\"") }
  inside && /^    \}$/ { inside = 0 } { print }' "$views/csidma_ss.lib" > "$work/views/csidma_ss.lib"
expect_fail single_cycle_clock '^FAIL views/single_cycle/ss.*axil_awready has no arc from core_clk'

fresh_copy csidma_ff.lib
awk '/^    pin\("axil_awready"\)/ { inside = 1 }
  inside && /^ (values\()?"/ { rest = $0; line = ""
    while (match(rest, /[0-9]+(\.[0-9]+)?/)) {
      line = line substr(rest, 1, RSTART - 1) (substr(rest, RSTART, RLENGTH) + 200); rest = substr(rest, RSTART + RLENGTH)
    }
    $0 = line rest }
  inside && /^    \}$/ { inside = 0 } { print }' "$views/csidma_ff.lib" > "$work/views/csidma_ff.lib"
expect_fail single_cycle_late '^FAIL views/single_cycle/ff.*axil_awready ends 2[0-9][0-9]\.[0-9] ps after'

# A fast model whose csi2_sop has lost its arcs, as an unconstrained input would
fresh_copy csidma_ff.lib
awk '/^    pin\("csi2_sop"\)/ { inside = 1 } inside && /^      timing\(\) \{/ { skip = 1 } !skip { print }
  skip && /^      \}$/ { skip = 0 } inside && /^    \}$/ { inside = 0 }' "$views/csidma_ff.lib" > "$work/views/csidma_ff.lib"
expect_fail receive_untimed '^FAIL views/receive/ff.*csi2_sop setup_rising'

# An abstract without the pin of fab_tx_valid
fresh_copy csidma.lef
awk '/^  PIN fab_tx_valid$/ { skip = 1 } !skip { print } /^  END fab_tx_valid$/ { skip = 0 }' \
  "$views/csidma.lef" > "$work/views/csidma.lef"
expect_fail missing_pin '^FAIL views/lef/pins'

# An abstract one row lower than the die
fresh_copy csidma.lef
awk '/^  SIZE / { $4 = sprintf("%.3f", $4 - 0.27) } { print }' "$views/csidma.lef" > "$work/views/csidma.lef"
expect_fail size '^FAIL views/lef/size'

# An abstract whose supplies are pins on M9 only, as the grid leaves them
fresh_copy csidma.lef
awk '/^  PIN (VDD|VSS)$/ { supply = 1 } /^  END (VDD|VSS)$/ { supply = 0 }
  supply && /^    PORT$/ { port = $0 "\n"; next }
  port != "" { port = port $0 "\n"; if (/^    END$/) { if (port !~ /LAYER M8 ;/) printf "%s", port; port = "" } next }
  { print }' "$views/csidma.lef" > "$work/views/csidma.lef"
expect_fail supplies_m9_only '^FAIL views/lef/VDD'

# No parasitics
fresh_copy csidma.spef
: > "$work/views/csidma.spef"
expect_fail empty_spef '^FAIL views/files'

# Scan chain views: one chain a flop longer than the netlist's, a flop name
# the netlist lacks, two chains on one scan_out, a receive chain given as core
fresh_copy csidma_scan.txt
awk '$1 == "chain" && $2 == 0 { $7 = $7 + 1 } { print }' "$views/csidma_scan.txt" > "$work/views/csidma_scan.txt"
expect_fail scan_length '^FAIL views/scan/chains.*chain 0 has length'

fresh_copy csidma_scan.txt
awk '$1 == "flop" && $2 == 1 && $3 == 100 { $5 = $5 "_renamed" } { print }' "$views/csidma_scan.txt" \
  > "$work/views/csidma_scan.txt"
expect_fail scan_flop_name '^FAIL views/scan/chains.*_renamed, no scan flop'

fresh_copy csidma_scan.txt
awk '$1 == "chain" && $2 == 1 { $4 = "scan_out[0]" } { print }' "$views/csidma_scan.txt" > "$work/views/csidma_scan.txt"
expect_fail scan_ports '^FAIL views/scan/ports.*scan_out\[0\] on chains 0 and 1'

fresh_copy csidma_scan.txt
awk '$1 == "chain" && $5 == "rx_clk" && !done { $5 = "core_clk"; $6 = "core_clk"; done = 1 } { print }' \
  "$views/csidma_scan.txt" > "$work/views/csidma_scan.txt"
expect_fail scan_domain '^FAIL views/scan/chains.*has flops of rx_clk'

# Spare cell views: one spare left out, one listed 5 um from its place,
# a free gate listed as used, every group centre moved 60 um east
fresh_copy csidma_spares.txt
awk '$1 == "spare" && !done { done = 1; next } { print }' "$views/csidma_spares.txt" > "$work/views/csidma_spares.txt"
expect_fail spare_missing '^FAIL views/spares/list.*in the netlist, not in the list'

fresh_copy csidma_spares.txt
awk '$1 == "spare" && !done { $4 = sprintf("%.3f", $4 + 5); done = 1 } { print }' "$views/csidma_spares.txt" \
  > "$work/views/csidma_spares.txt"
expect_fail spare_place '^FAIL views/spares/places'

fresh_copy csidma_spares.txt
awk '$1 == "spare" && $3 ~ /^NAND2/ && $8 == "free" && !done { $8 = "used"; done = 1 } { print }' \
  "$views/csidma_spares.txt" > "$work/views/csidma_spares.txt"
expect_fail spare_state '^FAIL views/spares/tied.*listed as used, every input tied low'

fresh_copy csidma_spares.txt
awk '$1 == "group" { $3 = sprintf("%.3f", $3 + 60) } { print }' "$views/csidma_spares.txt" \
  > "$work/views/csidma_spares.txt"
expect_fail spare_reach '^FAIL views/spares/reach'

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
