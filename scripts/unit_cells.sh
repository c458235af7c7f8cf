#!/usr/bin/env bash
# Usage: scripts/unit_cells.sh LANES OUTDIR
set -euo pipefail
lanes=$1
out=$2
root=$(cd "$(dirname "$0")/.." && pwd)
lib=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib
mkdir -p "$out"

# PACKAGE AT THE REQUESTED LANE COUNT
sed -E "s/(localparam int LANES = )[0-9]+;/\1$lanes;/" "$root/rtl/howrah_pci_pkg.sv" > "$out/howrah_pci_pkg.sv"
grep -q "LANES = $lanes;" "$out/howrah_pci_pkg.sv"
files=$(ls "$root"/rtl/*.sv | grep -v _pkg.sv | tr '\n' ' ')

# SYNTHESIS WITH HIERARCHY KEPT
cat > "$out/unit_cells.ys" <<YOSYS
read_liberty -lib $lib
read_liberty -lib $sram/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib
read_liberty -lib $sram/RM_IHPSG13_1P_256x48_c2_bm_bist_slow_1p08V_125C.lib
read_slang -D SYNTHESIS --keep-hierarchy --compat=vcs --ignore-assertions --top howrah_pci $out/howrah_pci_pkg.sv $files
hierarchy -check -top howrah_pci
synth -top howrah_pci
dfflibmap -liberty $lib
abc -liberty $lib -D 7500
opt_clean
tee -o $out/stat.txt stat -liberty $lib
YOSYS
yosys -s "$out/unit_cells.ys" > "$out/yosys.log" 2>&1 || { tail -20 "$out/yosys.log"; exit 1; }

# CELLS PER UNIT
python3 "$root/scripts/unit_cells.py" "$out/stat.txt" "$lanes"
