# SRAM CLOCK PINS OFF THE TREE
# The tree builder would put the SRAMs on its macro tree and then balance them
# with the registers. They are clocked ahead of the registers instead, by a
# branch of their own that cts.tcl builds once the tree exists, so their clock
# pins are left unconnected while the tree is built.
source $::env(FLOW_SCRIPTS)/design_query.tcl

set block [ord::get_db_block]
set clock_net [port_buffer_net clk_core]
set detached 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set pin [$inst findITerm A_CLK]
  if {[$pin getNet] ne $clock_net} {
    error "[$inst getName]/A_CLK is on [[$pin getNet] getName], not on [$clock_net getName]"
  }
  $pin disconnect
  incr detached
}
puts "SRAM clock pins taken off the tree: $detached"

# CLOCK GATES AMONG THEIR REGISTERS
# The placer puts each clock gate beside its enable logic, up to 650 um from
# the root of the subtree that the tree builder then grows under it, and the
# gate's own output ran at 580 ps of slew over that distance (release 1.3).
# Each gate goes to the median of its registers before the tree is built.
set moved 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1"} continue
  set net [[$inst findITerm GCLK] getNet]
  if {$net eq "NULL"} continue
  set xs {}
  set ys {}
  foreach pin [$net getITerms] {
    if {![$pin isInputSignal]} continue
    lappend xs [lindex [$pin getAvgXY] 1]
    lappend ys [lindex [$pin getAvgXY] 2]
  }
  if {[llength $xs] == 0} continue
  set middle [expr {[llength $xs] / 2}]
  $inst setLocation [lindex [lsort -integer $xs] $middle] [lindex [lsort -integer $ys] $middle]
  incr moved
}
detailed_placement
check_placement -verbose
puts "Clock gates moved among their registers: $moved"
