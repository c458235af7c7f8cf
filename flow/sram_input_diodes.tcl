source $::env(FLOW_SCRIPTS)/design_query.tcl

# SRAM INPUT DIODES
# An SRAM input's gate sits inside the macro, and the router may join the
# net's driver only on a higher metal than the wires at the pin, so the gate
# collects those wires' area unprotected while they are made. The kit's
# antenna deck and the router's check both count the driver as protection
# wherever it joins; the strict copy of the deck (check-antenna-strict) does
# not, and on run r11 found one address net of g_bank[0] at a ratio of 260
# against 200. Every SRAM input driven by logic gets a diode just outside
# the keep-out in front of its pin, so its first wires reach diffusion at
# once. Inputs tied by a tie cell are joined to that cell's diffusion on the
# lowest metal already, and the clock pins are left to the clock tree.
set block [ord::get_db_block]
set master [[ord::get_db] findMaster sg13g2_antennanp]
set halo [ord::microns_to_dbu $::env(MACRO_HALO)]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set added 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set outline [$inst getBBox]
  foreach pin [$inst getITerms] {
    set net [$pin getNet]
    if {$net eq "NULL" || ![$pin isInputSignal] || [$net getSigType] ne "SIGNAL"} continue
    if {[string match A_CLK [[$pin getMTerm] getName]]} continue
    set tied 0
    foreach driver [$net getITerms] {
      if {[$driver isOutputSignal] && [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} {
        set tied 1
      }
    }
    if {$tied} continue

    set box [$pin getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    if {[$box yMin] - [$outline yMin] < [$outline yMax] - [$box yMax]} {
      set y [expr {[$outline yMin] - $halo - $row_height}]
    } else {
      set y [expr {[$outline yMax] + $halo}]
    }
    set name [string map {\\ {} . _ [ _ ] _ / _} "[plain_name $inst]_[[$pin getMTerm] getName]"]
    set diode [odb::dbInst_create $block $master sram_input_diode_$name]
    $diode setLocation $x $y
    $diode setPlacementStatus PLACED
    [$diode findITerm A] connect $net
    incr added
  }
}
puts "SRAM input diodes: $added"
if {$added == 0} {
  error "no SRAM input driven by logic found"
}

detailed_placement
check_placement -verbose
global_connect
