# Deliberate test bug: the first sg13g2_buf_2 register leaf of the clk_core
# tree, in the order of net names, is driven by sg13g2_buf_1, as if the leaf
# had been sized for its registers alone.
read_db $::env(ODB)
set leaves {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ne "sg13g2_buf_2"} continue
  set net [[$inst findITerm X] getNet]
  if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} continue
  set registers 0
  foreach pin [$net getITerms] {
    if {[$pin isInputSignal] && [[$pin getMTerm] getName] eq "CLK" && [[$pin getInst] findITerm SCD] ne "NULL"} {
      incr registers
    }
  }
  if {$registers >= 6} {
    lappend leaves [list [$net getName] $inst]
  }
}
if {[llength $leaves] == 0} {
  error "no sg13g2_buf_2 drives six or more register clock pins"
}
lassign [lindex [lsort -index 0 $leaves] 0] name inst
$inst swapMaster [[ord::get_db] findMaster sg13g2_buf_1]
puts "[$inst getName] on $name now sg13g2_buf_1"
write_db $::env(ODB).fault
file rename -force $::env(ODB).fault $::env(ODB)
