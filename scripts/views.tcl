# Usage: ODB=... CORNER=slow|fast VIEWS=... openroad -no_init -exit scripts/views.tcl
set corner $::env(CORNER)
set views $::env(VIEWS)
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set srams {RM_IHPSG13_1P_256x32_c2_bm_bist RM_IHPSG13_1P_256x48_c2_bm_bist}

# LIBERTY OF ONE CORNER
# One corner a session, so the fast model never carries the slow clock-to-output.
if {$corner eq "slow"} {
  set cells sg13g2_stdcell_slow_1p08V_125C
  set memories slow_1p08V_125C
} else {
  set cells sg13g2_stdcell_fast_1p32V_m40C
  set memories fast_1p32V_m55C
}
read_liberty $kit/sg13g2_stdcell/lib/$cells.lib
foreach sram $srams {
  read_liberty $kit/sg13g2_sram/lib/${sram}_$memories.lib
}

# DESIGN AND CONSTRAINTS
read_db $::env(ODB)
set ::clock_tree_built 1
read_sdc constraints/func.sdc
set_propagated_clock [all_clocks]

# PARASITICS
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
write_spef $views/howrah_pci_$corner.spef
read_spef $views/howrah_pci_$corner.spef

# TIMING MODEL
write_timing_model -library_name howrah_pci_$corner $views/howrah_pci_$corner.lib

# ABSTRACT AND NETLIST
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/howrah_pci.lef
  write_verilog $views/howrah_pci.v
}
