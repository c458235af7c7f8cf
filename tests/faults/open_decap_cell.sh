#!/usr/bin/env bash
# Deliberate test bug: a copy of the kit's standard cell netlist in which
# sg13g2_decap_8 keeps its ports but has lost its two transistors, as if the
# capacitance were measured on an empty cell. The copy is written under
# build/ and never committed; make decap-capacitance reads it through
# CELL_NETLIST and must fail on the cell's missing capacitance.
set -euo pipefail
kit_netlist=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref/sg13g2_stdcell/spice/sg13g2_stdcell.spice
out=${1:?usage: open_decap_cell.sh OUTPUT_NETLIST}
mkdir -p "$(dirname "$out")"
awk '
  $1 == ".subckt" && $2 == "sg13g2_decap_8" { inside = 1; print; next }
  inside && $1 == ".ends" { inside = 0 }
  inside && $1 ~ /^X/ { removed++; next }
  { print }
  END { if (removed != 2) { print "open_decap_cell: removed " removed + 0 " devices, expected 2" > "/dev/stderr"; exit 1 } }
' "$kit_netlist" > "$out"
echo "sg13g2_decap_8 emptied in $out"
