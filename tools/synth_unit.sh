#!/bin/sh
# Synthesis of one unit alone with gatesyn, through tools/synth.tcl and the
# unit's own constraints, then the approved-cell check of its netlist.
#
# usage: tools/synth_unit.sh BUILD_DIR TOP SDC FILE...
#   e.g. tools/synth_unit.sh build/buffer wcb constraints/units/wcb.sdc rtl/wcb*.v rtl/clock_gate.v
set -eu

if [ $# -lt 4 ]; then
  echo "usage: tools/synth_unit.sh BUILD_DIR TOP SDC FILE..." >&2
  exit 2
fi
build=$1
top=$2
sdc=$3
shift 3
: "${FLOW_HOME:?FLOW_HOME is not set}"
command -v gatesyn >/dev/null || { echo "synth_unit: gatesyn not found" >&2; exit 1; }

libs=$FLOW_HOME/platforms/asap7/lib/NLDM
out=$build/synth_$top
mkdir -p "$build"
[ -f "$build/cells/approved.txt" ] || tclsh flow/cell_list.tcl "$build/cells"
rm -rf "$out"

env DESIGN_TOP="$top" SYNTH_DIR="$out" CELL_LIST_DIR="$build/cells" THREADS="${THREADS:-2}" \
  MACRO_LIBS="$libs/fakeregfile_128x64.lib $libs/fakeram7_128x64.lib $libs/fakeregfile_32x46.lib" \
  RTL_FILES="$*" SYNTH_SDC="$sdc" gatesyn tools/synth.tcl > "$build/synth_$top.log" 2>&1 \
  || { tail -20 "$build/synth_$top.log"; echo "synth_unit: $top FAILED"; exit 1; }

grep -h 'FLOW-040\|FLOW-044\|FLOW-046' "$build/synth_$top.log"
tclsh flow/cell_list.tcl -check "$out/$top.v" "$build/cells"
