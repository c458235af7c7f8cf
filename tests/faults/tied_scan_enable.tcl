# Deliberate test bug: the scan enable of one flop is tied low, so the flop
# takes its functional input while its chain shifts.
read_db $::env(ODB)
set flops {}
set ties {}
foreach inst [[ord::get_db_block] getInsts] {
  set name [string map {\\ {}} [$inst getName]]
  if {[string match spare_* $name]} continue
  if {[$inst findITerm SCE] ne "NULL"} {
    lappend flops [list $name $inst]
  } elseif {[[$inst getMaster] getName] eq "sg13g2_tielo" && [llength [[[$inst findITerm L_LO] getNet] getBTerms]] == 0} {
    lappend ties [list $name $inst]
  }
}
if {[llength $flops] == 0 || [llength $ties] == 0} {
  error "[llength $flops] scan flops and [llength $ties] tie-low cells found"
}
lassign [lindex [lsort -index 0 $flops] [expr {[llength $flops] / 2}]] name flop
set low [[[lindex [lsort -index 0 $ties] 0 1] findITerm L_LO] getNet]
set enable [$flop findITerm SCE]
$enable disconnect
$enable connect $low
puts "scan enable of $name tied to [$low getName]"
write_db $::env(ODB).fault
file rename -force $::env(ODB).fault $::env(ODB)
