# SCAN REPLACEMENT
# Flops are swapped here, ahead of the power grid, because scan_replace
# crashes on this kit once the grid exists. The chains are stitched after
# global placement.
scan_replace

# Scan enable
# scan_replace leaves the enables open, so they join scan_en at once and the
# placer sees that net. Scan data stays open until the stitch.
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
foreach inst [$block getInsts] {
  set pin [$inst findITerm SCE]
  if {$pin eq "NULL" || [$pin getNet] ne "NULL"} continue
  $pin connect $scan_enable
  incr swapped
}
puts "Scan flops: $swapped"

# Utilization on the sign-off basis
set cell_area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell_area [expr {$cell_area + [$master getWidth] * double([$master getHeight])}]
}
set core [$block getCoreArea]
puts [format "Utilization after scan replacement: %.2f%%" \
  [expr {100.0 * $cell_area / ([$core dx] * double([$core dy]))}]]
