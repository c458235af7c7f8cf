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

