source $::env(FLOW_SCRIPTS)/design_query.tcl

# INPUT PORT DIODES
# The chip top sees the block through an abstract without antenna figures, so
# a long top-level net into an input could break the antenna rule in the
# chip's GDS. Every input port gets a diode beside the first cell that it
# reaches, which is the port's own buffer.
set block [ord::get_db_block]
set master [[ord::get_db] findMaster sg13g2_antennanp]
set added 0
set present 0
foreach port [$block getBTerms] {
  if {[$port getIoType] ne "INPUT" || [$port getSigType] ne "SIGNAL" && [$port getSigType] ne "CLOCK"} continue
  set net [$port getNet]
  if {$net eq "NULL"} continue
  if {[$block findInst port_diode_[string map {[ _ ] _} [$port getName]]] ne "NULL"} {
    incr present
    continue
  }
  set box [$port getBBox]
  set nearest ""
  foreach load [$net getITerms] {
    if {![$load isInputSignal]} continue
    lassign [$load getAvgXY] found x y
    set distance [expr {abs($x - [$box xMin]) + abs($y - [$box yMin])}]
    if {$nearest eq "" || $distance < [lindex $nearest 0]} {
      set nearest [list $distance [$load getInst]]
    }
  }
  if {$nearest eq ""} {
    puts "Input port [$port getName] reaches no cell"
    continue
  }
  set diode [odb::dbInst_create $block $master port_diode_[string map {[ _ ] _} [$port getName]]]
  lassign [[lindex $nearest 1] getLocation] x y
  $diode setLocation $x $y
  $diode setPlacementStatus PLACED
  set held [$net isDoNotTouch]
  $net setDoNotTouch 0
  [$diode findITerm A] connect $net
  $net setDoNotTouch $held
  incr added
}
puts "Input port diodes: $added added, $present in place"
if {$added + $present == 0} {
  error "no input port found"
}

# The ECO reads this hook again on the routed database, where every diode is
# in place already and nothing may move.
if {$added > 0} {
  detailed_placement
  check_placement -verbose
  foreach inst [$block getInsts] {
    if {[string match port_diode_* [$inst getName]]} {
      $inst setPlacementStatus FIRM
    }
  }
  global_connect
}
