# SRAM CLOCK PINS OFF THE TREE
# The tree builder would put the SRAMs on its macro tree and then balance them
# with the registers. They are clocked ahead of the registers instead, by a
# branch of their own that cts.tcl builds once the tree exists, so their clock
# pins are left unconnected while the tree is built.
set block [ord::get_db_block]
set detached 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set pin [$inst findITerm A_CLK]
  if {[[$pin getNet] getName] ne "clk_core"} {
    error "[$inst getName]/A_CLK is on [[$pin getNet] getName], not on clk_core"
  }
  $pin disconnect
  incr detached
}
puts "SRAM clock pins taken off the tree: $detached"
