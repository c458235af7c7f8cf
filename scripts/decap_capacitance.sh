#!/usr/bin/env bash
set -euo pipefail

fail() {
  echo "decap_capacitance: $*" >&2
  exit 1
}

root=$(cd "$(dirname "$0")/.." && pwd)
out=$(mkdir -p "${1:-$root/build/decap}" && cd "${1:-$root/build/decap}" && pwd)
ngspice=${NGSPICE:-/usr/local/bin/ngspice}
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
kit=$PDK_ROOT/ihp-sg13g2

# KIT FILES
model_lib=${MODEL_LIB:-$kit/libs.tech/ngspice/models/cornerMOSlv.lib}
spiceinit=$kit/libs.tech/ngspice/.spiceinit
psp_osdi=$kit/libs.tech/ngspice/osdi/psp103.osdi
cell_netlist=${CELL_NETLIST:-$kit/libs.ref/sg13g2_stdcell/spice/sg13g2_stdcell.spice}
cell_lef=$kit/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef
cells="sg13g2_decap_4 sg13g2_decap_8"

[ -x "$ngspice" ] || fail "ngspice not found at $ngspice"
for file in "$model_lib" "$spiceinit" "$psp_osdi" "$cell_netlist" "$cell_lef"; do
  [ -r "$file" ] || fail "kit file $file is missing"
done
# The decks run in their own folder, so a netlist given by a relative path
# is made absolute.
cell_netlist=$(readlink -f "$cell_netlist")
for cell in $cells; do
  grep -q "^\.subckt $cell VDD VSS\$" "$cell_netlist" || fail "$cell_netlist has no subcircuit $cell VDD VSS"
done

# CELL AREA FROM THE LEF
declare -A area
for cell in $cells; do
  area[$cell]=$(awk -v cell="$cell" '
    $1 == "MACRO" { inside = ($2 == cell) }
    inside && $1 == "SIZE" { printf "%.4f", $2 * $4; exit }' "$cell_lef")
  [ -n "${area[$cell]}" ] || fail "no SIZE for $cell in $cell_lef"
done

# ONE DECK A CORNER
# The kit's .spiceinit loads the PSP model through OSDI and expects PDK to be
# set, and ngspice reads it only from the folder it starts in, so a copy
# goes beside the decks. Each cell gets its own supply, biased at the corner's
# voltage with a 1 V AC part, so C = Im(I) / (2 pi f).
decks=$out/decks
mkdir -p "$decks"
cp "$spiceinit" "$decks/.spiceinit"
frequency=1e6
corners="typical:mos_tt:1.20:25 slow:mos_ss:1.08:125 fast:mos_ff:1.32:-40"
rm -f "$out/capacitance.txt"
table=$out/capacitance.txt.new
trap 'rm -f "$table"' EXIT

{
  echo "# sg13g2 decap capacitance between VDD and VSS, from scripts/decap_capacitance.sh"
  echo "# ngspice AC analysis at $frequency Hz, models $model_lib"
  printf "%-16s %-8s %8s %6s %14s %9s %8s\n" cell corner supply_V temp_C capacitance_fF area_um2 fF/um2
} > "$table"

for corner in $corners; do
  IFS=: read -r name section supply temperature <<< "$corner"
  grep -qi "^\.lib $section\$" "$model_lib" || fail "$model_lib has no section $section"
  deck=$decks/$name.sp
  {
    echo "sg13g2 decap capacitance, $name corner"
    echo ".lib $model_lib $section"
    echo ".include $cell_netlist"
    echo ".temp $temperature"
    for cell in $cells; do
      echo "V_$cell supply_$cell 0 DC $supply AC 1"
      echo "X_$cell supply_$cell 0 $cell"
    done
    echo ".control"
    echo "ac lin 1 $frequency $frequency"
    for cell in $cells; do
      echo "let c_$cell = -imag(i(V_$cell)) / (2 * pi * $frequency)"
      echo "echo MEASURED $cell \$&c_$cell"
    done
    echo ".endc"
    echo ".end"
  } > "$deck"

  log=$decks/$name.log
  (cd "$decks" && PDK=ihp-sg13g2 OMP_NUM_THREADS=1 timeout 300 "$ngspice" -b "$name.sp") > "$log" 2>&1 \
    || fail "ngspice failed on $deck (status $?), see $log"

  for cell in $cells; do
    farad=$(awk -v cell="$cell" '$1 == "MEASURED" && $2 == cell { print $3 }' "$log")
    awk -v value="$farad" 'BEGIN { exit !(value ~ /^[0-9.]+([eE][-+]?[0-9]+)?$/ && value + 0 > 0) }' \
      || fail "no capacitance for $cell at the $name corner in $log (read '$farad')"
    awk -v cell="$cell" -v corner="$name" -v supply="$supply" -v temperature="$temperature" \
        -v farad="$farad" -v area="${area[$cell]}" 'BEGIN {
      femto = farad * 1e15
      printf "%-16s %-8s %8.2f %6d %14.3f %9.4f %8.3f\n", cell, corner, supply, temperature, femto, area, femto / area
    }' >> "$table"
  done
done

mv "$table" "$out/capacitance.txt"
cat "$out/capacitance.txt"
