#!/bin/sh
# Lint and elaboration of the full design, with the kit cell models and the
# macro models, for every packer count that the architecture allows.
#
# usage: scripts/lint.sh BUILD_DIR
set -eu

build=${1:?usage: lint.sh BUILD_DIR}
root=$(cd "$(dirname "$0")/.." && pwd)
mkdir -p "$build"

command -v verilator >/dev/null || { echo "lint: verilator not found" >&2; exit 1; }

cells=$(grep -ho '\b[A-Za-z0-9]*_ASAP7_75t_[RL]\b' "$root"/rtl/*.v | sort -u)
tclsh "$root/scripts/kit_cells.tcl" "$build/kit_cells.v" $cells

status=0
for packers in 2 1 3; do
  log=$build/lint_packers$packers.log
  if verilator --lint-only -Wall --timescale 1ns/1ps --top-module csidma \
      -GPACKERS=$packers "$root/scripts/lint_waivers.vlt" \
      "$root"/rtl/*.v "$root"/rtl/macros/*.v "$build/kit_cells.v" >"$log" 2>&1; then
    echo "lint PACKERS=$packers: clean"
  else
    echo "lint PACKERS=$packers: FAILED ($(grep -c '^%' "$log") messages, see $log)"
    status=1
  fi
done
exit $status
