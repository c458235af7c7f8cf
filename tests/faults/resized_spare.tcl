# Deliberate test bug: one spare nand is upsized, as if repair had taken it
# for a logic cell, so its footprint no longer matches the cluster.
read_db $::env(ODB)
set db [ord::get_db]
set spares {}
foreach inst [[ord::get_db_block] getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {[regexp {^spare_.*_nand$} $name] && [[$inst getMaster] getName] eq "sg13g2_nand2_1"} {
    lappend spares [list $name $inst]
  }
}
if {[llength $spares] == 0} {
  error "no spare sg13g2_nand2_1 found"
}
lassign [lindex [lsort -index 0 $spares] 0] name inst

# The instance is dont_touch, which blocks a master swap, so the mark is
# lifted for the swap and set again.
$inst setDoNotTouch 0
if {![$inst swapMaster [$db findMaster sg13g2_nand2_2]]} {
  error "$name could not take sg13g2_nand2_2"
}
$inst setDoNotTouch 1
puts "$name resized to sg13g2_nand2_2"
write_db $::env(ODB).fault
file rename -force $::env(ODB).fault $::env(ODB)
