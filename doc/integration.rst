Integration notes
=================

Howrah-PCI is delivered as one flat hard macro. These notes give what the chip
top needs to place it, feed it and time it.

Views
-----

``make views`` writes the hand-off views under ``build/views/`` from the final
database: GDS, LEF, the netlist, SPEF at both corners, the SDC of each mode and
Liberty timing models at the slow and fast corners. Each Liberty model is
written in an OpenROAD session with one corner loaded, because a session with
both corners gives the fast view the slow clock-to-output and hides hold
misses at the top.

Placement and pins
------------------

The outline and core are fixed at the floorplan (see the specification,
Floorplan). Pins sit on Metal2 and Metal3 along three edges:

=======  ===================================================================
Edge     Pins
=======  ===================================================================
west     sample stream, ``clk_core``, ``rst_core_n``
east     pixel stream
north    AHB-Lite, ``irq``, scan, ``clk_fabric``, ``rst_fabric_n``, east of
         the delay RAM
south    none
=======  ===================================================================

Signals use Metal1 to Metal5 only. TopMetal2 is free for the chip.

Power
-----

The block's supply pins are its TopMetal1 straps, which run north to south over
the whole core. The chip is expected to cross them with its own TopMetal2
straps and to join the two layers at every crossing. The static IR drop figure
of the sign-off run assumes such crossings as the only feed points, at the
pitch given in the run records. The block takes its share of the chip's drop
budget, so the chip must keep its own drop from the pads to the crossings
within the remainder of the 3% limit.

Clocks and resets
-----------------

``clk_core`` and ``clk_fabric`` are asynchronous. The SRAM clock pins are
clocked ahead of the register tree, and the port budgets count from the mean
clock arrival at the registers, as the constraints state. ``rst_fabric_n`` must
rise synchronously to ``clk_fabric``, like the bus reset of AHB-Lite, and
``rst_core_n`` can rise at any time. The minimum low times are in the
interface document.

Timing at the top
-----------------

The block has one level, so there is no flat timing across a hierarchy to
check. Paths between the two clocks inside the block are bounded at 7.5 ns
without clock latency. The top must give every input the budgets of the
interface document and hold ``scan_en`` and ``test_mode`` low in use.
