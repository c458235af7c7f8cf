source $::env(FLOW_SCRIPTS)/design_query.tcl

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_left [microns [$core xMin]]
set core_bottom [microns [$core yMin]]
set core_right [microns [$core xMax]]
set core_top [microns [$core yMax]]

# NORTH AND SOUTH ROWS
# Columns from the west edge: banks 2 and 0, banks 3 and 1, delay RAMs 0 and 1.
# The north row keeps R0, so its pins face south. The south row is MX, so its
# pins face north, and every SRAM opens onto the middle band.
set spacing 40.0
set columns {
  {g_bank\[2\]\.u_sample_bank}   {g_bank\[0\]\.u_sample_bank}
  {g_bank\[3\]\.u_sample_bank}   {g_bank\[1\]\.u_sample_bank}
  {g_delay\[0\]\.u_delay_ram}    {g_delay\[1\]\.u_delay_ram}
}
set x $core_left
set rows {{} {}}
foreach {north south} $columns {
  set top [sram_instance $north]
  set bottom [sram_instance $south]
  set height [microns [[$top getMaster] getHeight]]
  place_macro -macro_name [$top getName] -location [list $x [expr {$core_top - $height}]] -orientation R0
  place_macro -macro_name [$bottom getName] -location [list $x $core_bottom] -orientation MX
  lset rows 0 end+1 $top
  lset rows 1 end+1 $bottom
  set x [expr {[microns [[$top getBBox] xMax]] + $spacing}]
}

# Channels between neighbours in a row
# The placer would fill these with logic that global routing can't reach, so
# they are blocked for cells.
foreach row $rows {
  foreach left [lrange $row 0 end-1] right [lrange $row 1 end] {
    set box [$left getBBox]
    odb::dbBlockage_create $block [$box xMax] [$box yMin] [[$right getBBox] xMin] [$box yMax]
  }
}

# ACCUMULATOR PAIR
# East end of the middle band, pins facing each other across a channel that
# holds the accumulate logic. The strip to the east takes the output stage
# ahead of the pixel stream pins.
set channel 160.0
set east_strip 80.0
set coherent [sram_instance {u_acc_coherent}]
set phase [sram_instance {u_acc_phase}]
set width [microns [[$coherent getMaster] getWidth]]
set height [microns [[$coherent getMaster] getHeight]]
set acc_x [expr {$core_right - $east_strip - $width}]
set middle [expr {($core_bottom + $core_top) / 2.0}]
place_macro -macro_name [$coherent getName] -location [list $acc_x [expr {$middle + $channel / 2.0}]] -orientation R0
place_macro -macro_name [$phase getName] -location [list $acc_x [expr {$middle - $channel / 2.0 - $height}]] -orientation MX

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    $inst setPlacementStatus LOCKED
  }
}
