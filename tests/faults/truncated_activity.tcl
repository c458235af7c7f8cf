# Deliberate test bug: the workload's activity loses every line of the clock
# gates, as if the gate-level run had not dumped those cells. The damaged
# copy is written to OUT, and the activity that sign-off wrote is left as it is.
read_db $::env(ODB)
set gates {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match sg13g2_slgcp_* [[$inst getMaster] getName]]} {
    dict set gates [string map {\\ {} / .} [$inst getName]] 1
  }
}
if {[dict size $gates] == 0} {
  error "no sg13g2_slgcp_* instances in $::env(ODB)"
}

set input [open $::env(ACTIVITY)]
set output [open $::env(OUT) w]
set removed 0
while {[gets $input line] >= 0} {
  if {[regexp {^set "::so::activity\((.+)\.[^.]+\)"} $line -> name] && [dict exists $gates [string map {\\ {}} $name]]} {
    incr removed
    continue
  }
  puts $output $line
}
close $input
close $output
if {$removed == 0} {
  error "no activity lines of the clock gates in $::env(ACTIVITY)"
}
puts "$removed activity lines of [dict size $gates] clock gates removed"
