#!/usr/bin/env bash
# ECO testbench of IRQ_STATUS bit 20 on an RTL folder or a netlist
#   tests/eco_bench.sh rtl RTL_DIR
#   tests/eco_bench.sh gate NETLIST
set -u
cd "$(dirname "$0")/.."

usage() {
  echo "usage: tests/eco_bench.sh rtl RTL_DIR | gate NETLIST" >&2
  exit 2
}

[ $# -eq 2 ] || usage
mode=$1
design=$(readlink -f "$2")
bench=tests/eco/irq_bad_completion_tb.sv
top=irq_bad_completion_tb
work=${ECO_BENCH_WORK:-build/eco_bench/$mode}

# Inputs
case $mode in
  rtl)
    [ -d "$design" ] || { echo "eco_bench: no RTL folder $2"; exit 1; }
    sources=("$design"/*.v)
    macros=("$design"/macros/*.v)
    ;;
  gate)
    [ -f "$design" ] || { echo "eco_bench: no netlist $2"; exit 1; }
    sources=("$design")
    macros=(rtl/macros/*.v)
    ;;
  *)
    usage
    ;;
esac
for file in "$bench" "${sources[@]}" "${macros[@]}"; do
  [ -f "$file" ] || { echo "eco_bench: missing $file"; exit 1; }
done
: "${FLOW_HOME:?eco_bench: FLOW_HOME is not set}"
. tools/eco_sim.sh

rm -rf "$work"
mkdir -p "$work" || exit 1
log=$work/eco_bench.log

# Kit cell models
# The netlist binds LVT and SLVT cells too. Their models are the RVT ones
# under the other names, because a simulation without timing cannot tell
# them apart and the kit ships RVT models only.
cells=$(grep -ohE '^\s*[A-Za-z0-9]+_ASAP7_75t_[A-Z]+\s+\S+\s*\(' "${sources[@]}" \
  | awk '{ print $1 }' | sed -E 's/_ASAP7_75t_[A-Z]+$/_ASAP7_75t_R/' | sort -u)
models=()
if [ -n "$cells" ]; then
  tclsh scripts/kit_cells.tcl "$work/cells_rvt.v" $cells > "$work/cells.log" 2>&1 \
    || { cat "$work/cells.log"; echo "eco_bench: FAIL, no cell models"; exit 1; }
  models=("$work/cells_rvt.v")
  if [ "$mode" = gate ]; then
    for suffix in L SL; do
      awk '/^primitive/ { skip = 1 } !skip { print } /^endprimitive/ { skip = 0 }' "$work/cells_rvt.v" \
        | sed -E "s/_ASAP7_75t_R\b/_ASAP7_75t_$suffix/g" > "$work/cells_$suffix.v"
      models+=("$work/cells_$suffix.v")
    done
  fi
fi

# Simulation
printf '%s\n' "$(readlink -f "$bench")" "${sources[@]}" "${models[@]}" \
  $(readlink -f "${macros[@]}") > "$work/files.f"
start=$(date +%s)
eco_sim "$work/files.f" "$top" "$mode" > "$log" 2>&1
status=$?
seconds=$(( $(date +%s) - start ))

grep -iE '^eco_bench:|ECO_BENCH|error|fatal' "$log" | head -40
if [ $status -ne 0 ] || ! grep -q '^ECO_BENCH PASS' "$log"; then
  echo "eco_bench: FAIL on $mode $2 (exit $status, ${seconds} s, log $log)"
  exit 1
fi
echo "eco_bench: PASS on $mode $2 (${seconds} s)"
