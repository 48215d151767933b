#!/bin/sh
# Maps the logic of a functional ECO onto the spare cells alone
#
# usage: tools/eco_map.sh LOGIC.v MAPPED.v "CELL.." LIBERTY..
set -eu

logic=$1
mapped=$2
cells=$3
shift 3

"${GATESYN:-gatesyn}" -e \
  "read_liberty {$*}" \
  "set_dont_use *" \
  "unset_dont_use {$cells}" \
  "set_layout_estimate -no_port_buffers" \
  "read_rtl -top eco_logic $logic" \
  "synthesize -effort high -goal area" \
  "report_cell_usage" \
  "write_netlist $mapped"
