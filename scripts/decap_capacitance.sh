#!/usr/bin/env bash
# VDD-to-VSS capacitance of the kit's DECAP cells by ngspice AC analysis.
#
# usage: scripts/decap_capacitance.sh [-w WORK_DIR] OUTPUT [CELL ...]
set -euo pipefail

usage() { echo "usage: $0 [-w WORK_DIR] OUTPUT [CELL ...]" >&2; exit 2; }
fail() { echo "decap_capacitance: $*" >&2; exit 1; }

work=
while getopts w: option; do
  case $option in
    w) work=$OPTARG ;;
    *) usage ;;
  esac
done
shift $((OPTIND - 1))
[ $# -ge 1 ] || usage
output=$1
shift

# Cells and corners
cells=("$@")
if [ ${#cells[@]} -eq 0 ]; then
  for vt in L R SL; do
    for size in 1 2 4 6 10; do
      cells+=("DECAPx${size}_ASAP7_75t_$vt")
    done
  done
fi

# name, model card, supply (V), temperature (C)
corners=(
  "tt 7nm_TT.pm 0.70 25"
  "ss 7nm_SS.pm 0.63 100"
)

# The result is read at 1 MHz and must agree within flat_limit percent
# with every point of the sweep.
frequency=1e6
sweep_start=1e3
sweep_stop=1e8
flat_limit=0.5

pdk=${PDK_ROOT:-/opt/pdk}/asap7
osdi=$pdk/models/osdi/bsimcmg.osdi
[ -r "$osdi" ] || fail "missing $osdi"
command -v ngspice >/dev/null || fail "ngspice not found"

if [ -z "$work" ]; then
  work=$(mktemp -d "${TMPDIR:-/tmp}/decap_capacitance.XXXXXX")
  trap 'rm -rf "$work"' EXIT
fi
mkdir -p "$work"
work=$(cd "$work" && pwd)
printf 'set num_threads=1\nosdi %s\n' "$osdi" >"$work/.spiceinit"

rows=$work/rows.txt
: >"$rows"

for cell in "${cells[@]}"; do
  case $cell in
    *_ASAP7_75t_L) vt=L ;;
    *_ASAP7_75t_R) vt=R ;;
    *_ASAP7_75t_SL) vt=SL ;;
    *) fail "$cell: not an ASAP7 7.5-track cell name" ;;
  esac
  library=$pdk/netlist/asap7sc7p5t_28_$vt.sp
  [ -r "$library" ] || fail "missing $library"

  # Cell netlist for ngspice
  # The OSDI BSIM-CMG takes only N devices and has no W parameter, so the
  # kit's M lines are renamed and W is dropped. Calibre's $ comments go too.
  netlist=$work/$cell.sp
  awk -v cell="$cell" '
    tolower($1) == ".subckt" { inside = ($2 == cell || index($2, "PM_" cell "%") == 1) }
    inside {
      sub(/[ \t]+\$.*/, "")
      if ($0 == "+") next
      if (/^[Mm]/) {
        $0 = "N" $0
        gsub(/ [Ww]=[^ ]+/, "")
      }
      print
    }
    inside && tolower($1) == ".ends" { inside = 0 }
  ' "$library" >"$netlist"
  grep -qi "^\.subckt $cell " "$netlist" || fail "$cell: not in $library"

  ports=$(awk -v cell="$cell" 'tolower($1) == ".subckt" && $2 == cell { $1 = $2 = ""; print toupper($0) }' "$netlist" | xargs)
  case $ports in
    "VSS VDD") connection="0 vdd" ;;
    "VDD VSS") connection="vdd 0" ;;
    *) fail "$cell: unexpected ports '$ports'" ;;
  esac

  # Gate nodes of the top-level devices
  awk -v cell="$cell" '
    tolower($1) == ".subckt" { top = ($2 == cell) }
    top && /^N/ && !seen[tolower($3)]++ { print tolower($6), tolower($3) }
  ' "$netlist" >"$work/$cell.gates"
  [ -s "$work/$cell.gates" ] || fail "$cell: no transistors found"

  for corner in "${corners[@]}"; do
    read -r name card supply temperature <<<"$corner"
    run=${cell}_$name
    deck=$work/$run.cir

    # Deck
    # A DECAP cell is a latch with one useful state (NMOS gates high, PMOS
    # gates low), so the gates are preset to it and checked after the
    # operating point. KLU is selected because the default solver found no
    # operating point for DECAPx2 at SS and 100 C.
    {
      echo "DECAP capacitance $cell $name"
      echo ".include $pdk/models/ngspice/$card"
      echo ".include $netlist"
      echo ".temp $temperature"
      echo ".option klu"
      echo "vdd vdd 0 dc $supply ac 1"
      echo "xdut $connection $cell"
      while read -r model gate; do
        case $model in
          nmos*) echo ".nodeset v(xdut.$gate)=$supply" ;;
          pmos*) echo ".nodeset v(xdut.$gate)=0" ;;
          *) fail "$cell: unknown device model $model" ;;
        esac
      done <"$work/$cell.gates"
      echo ".control"
      echo "set wr_singlescale"
      echo "op"
      awk '{ print "print v(xdut." $2 ")" }' "$work/$cell.gates"
      echo "ac dec 10 $sweep_start $sweep_stop"
      echo "wrdata $work/$run.ac vdd#branch"
      echo ".endc"
      echo ".end"
    } >"$deck"

    rm -f "$work/$run.ac"
    (cd "$work" && timeout 300 ngspice -b "$deck") >"$work/$run.log" 2>&1 || fail "$run: ngspice failed, see $work/$run.log"
    if grep -qiE "error|interrupted|no simulations run" "$work/$run.log"; then
      fail "$run: ngspice reported an error, see $work/$run.log"
    fi
    [ -s "$work/$run.ac" ] || fail "$run: no AC result, see $work/$run.log"

    # Latch state
    awk -v supply="$supply" -v run="$run" '
      FILENAME == ARGV[1] { model[$2] = $1; next }
      /^v\(xdut\./ {
        gate = substr($1, 8, length($1) - 8)
        volts = $3 + 0
        if (model[gate] ~ /^nmos/ && volts < 0.9 * supply) bad = bad " " gate
        if (model[gate] ~ /^pmos/ && volts > 0.1 * supply) bad = bad " " gate
        seen++
      }
      END {
        if (seen != length(model)) { print run ": read " seen + 0 " gate voltages, expected " length(model) > "/dev/stderr"; exit 1 }
        if (bad != "") { print run ": gates not in the on state:" bad > "/dev/stderr"; exit 1 }
      }
    ' "$work/$cell.gates" "$work/$run.log" || exit 1

    # Capacitance
    # ngspice gives the source current into its positive node, so the
    # current into the cell is its negative and C = -Im(I) / (2 pi f).
    awk -v cell="$cell" -v name="$name" -v supply="$supply" -v temperature="$temperature" \
        -v frequency="$frequency" -v limit="$flat_limit" '
      function number(text) { return text ~ /^[-+]?[0-9]*\.?[0-9]+([eE][-+]?[0-9]+)?$/ }
      {
        if (NF != 3 || !number($1) || !number($2) || !number($3)) { print cell " " name ": bad AC line: " $0 > "/dev/stderr"; failed = 1; exit 1 }
        count++
        f[count] = $1
        c[count] = -$3 / (2 * 3.14159265358979 * $1)
        if ($1 / frequency > 0.999 && $1 / frequency < 1.001) at = count
      }
      END {
        if (failed) exit 1
        if (count < 50 || !at) { print cell " " name ": AC sweep incomplete" > "/dev/stderr"; exit 1 }
        if (c[at] <= 0) { print cell " " name ": capacitance not positive" > "/dev/stderr"; exit 1 }
        spread = 0
        for (i = 1; i <= count; i++) {
          deviation = 100 * (c[i] / c[at] - 1)
          if (deviation < 0) deviation = -deviation
          if (deviation > spread) spread = deviation
        }
        if (spread > limit) { printf "%s %s: C varies by %.3f%% over the sweep\n", cell, name, spread > "/dev/stderr"; exit 1 }
        printf "%-22s %-6s %6.2f %5d %9.4f %9.4f\n", cell, name, supply, temperature, c[at] * 1e15, spread
      }
    ' "$work/$run.ac" >>"$rows" || exit 1
  done
done

# Table
{
  echo "# Generated by scripts/decap_capacitance.sh from the ASAP7 cell netlists asap7sc7p5t_28_{L,R,SL}.sp and BSIM-CMG models."
  echo "# Small-signal VDD-to-VSS capacitance at $frequency Hz. spread_pct is the largest deviation from it between $sweep_start and $sweep_stop Hz."
  printf "%-22s %-6s %6s %5s %9s %9s\n" cell corner vdd_v temp_c cap_ff spread_pct
  cat "$rows"
} >"$output.tmp"
mv "$output.tmp" "$output"
echo "decap_capacitance: ${#cells[@]} cells, ${#corners[@]} corners, written to $output"
