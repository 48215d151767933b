#!/usr/bin/env bash
# Lint of one unit: Verilator with -Wall, then gatesyn's elaboration under its
# chip rules. Kit cells that the RTL instantiates are read as models by
# Verilator (not linted) and as port lists by gatesyn. Any warning fails.
#
# usage: tools/lint_unit.sh BUILD_DIR TOP FILE...

set -euo pipefail

if [ $# -lt 3 ]; then
  echo "usage: tools/lint_unit.sh BUILD_DIR TOP FILE..." >&2
  exit 2
fi
build=$1
top=$2
shift 2
mkdir -p "$build"
: "${FLOW_HOME:?FLOW_HOME is not set}"

# Kit cells named in the sources
cells=$( (grep -ho '\b[A-Za-z0-9]*_ASAP7_75t_[LRS]\b' "$@" || true) | sort -u | tr '\n' ' ')
models=()
ports=()
if [ -n "$cells" ]; then
  # shellcheck disable=SC2086
  tclsh scripts/kit_cells.tcl "$build/lint_cells.v" $cells
  printf '`verilator_config\nlint_off -file "*/lint_cells.v"\n' > "$build/lint_cells.vlt"
  awk '/^module /{print; keep=1; next}
       keep && /^[ \t]*(input|output)/{print}
       /^endmodule/{if (keep) print; keep=0}' "$build/lint_cells.v" > "$build/lint_ports.v"
  models=("$build/lint_cells.vlt" "$build/lint_cells.v")
  ports=(--empty-blackboxes --ours "$build/lint_ports.v")
fi

# Memory models are trusted by gatesyn, as the macros stand in their place
sources=()
for file in "$@"; do
  case $file in
    */macros/*) ports+=(--ours "$file") ;;
    *) sources+=("$file") ;;
  esac
done

status=0

verilator --lint-only -Wall --top-module "$top" "${models[@]}" "$@" > "$build/lint_${top}_verilator.log" 2>&1 || status=1
if grep -q '%\(Warning\|Error\)' "$build/lint_${top}_verilator.log"; then
  status=1
fi
grep '%\(Warning\|Error\)' "$build/lint_${top}_verilator.log" || true

gatesyn lint --top "$top" --rules chip --portable --strict --known-constants --rising-only --no-async \
  --no-three-state --no-latches --threads 2 "${ports[@]}" "${sources[@]}" > "$build/lint_${top}_gatesyn.log" 2>&1 || status=1
if grep -q '^\(ERROR\|WARNING\|Warning\)' "$build/lint_${top}_gatesyn.log"; then
  status=1
fi
grep '^\(ERROR\|WARNING\|Warning\)' "$build/lint_${top}_gatesyn.log" || true

if [ $status -eq 0 ]; then
  echo "lint clean: $top"
else
  echo "lint FAIL: $top (logs in $build)"
fi
exit $status
