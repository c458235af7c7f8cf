# Deliberate test bug: the diodes in front of the SRAM inputs are taken out
# of the layout, as in run r11 before flow/sram_input_diodes.tcl. This script
# lists where they sit in the final database; tests/faults/strip_gds_cells.py
# then deletes the diode cells at those places from the final GDS, which is
# what check-antenna-strict reads.
read_db $::env(ODB)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set file [open $::env(PLACES) w]
set count 0
foreach inst [$block getInsts] {
  if {![string match sram_input_diode_* [$inst getName]]} continue
  set box [$inst getBBox]
  puts $file "[$inst getName] [[$inst getMaster] getName]\
    [expr {([$box xMin] + [$box xMax]) / 2 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2 / $dbu}]"
  incr count
}
close $file
if {$count == 0} {
  error "no sram_input_diode_* instances in $::env(ODB)"
}
puts "$count SRAM input diodes listed in $::env(PLACES)"
