# Deliberate test bug: every decap cell is taken out of the final database,
# as if the flow's decap stage (flow/decap.tcl) had not run.
read_db $::env(ODB)
set block [ord::get_db_block]
set removed 0
foreach inst [$block getInsts] {
  if {[string match sg13g2_decap_* [[$inst getMaster] getName]]} {
    odb::dbInst_destroy $inst
    incr removed
  }
}
if {$removed == 0} {
  error "no sg13g2_decap_* instances in $::env(ODB)"
}
puts "$removed decap cells removed"
write_db $::env(ODB).fault
file rename -force $::env(ODB).fault $::env(ODB)
