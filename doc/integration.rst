Integration notes
=================

Howrah-PCI is delivered as one flat hard macro, 1947.36 x 986.58 um, with its
eight SRAMs inside. These notes give what the chip top needs to place it, feed
it, clock it, time it and test it. Every figure names the run it comes from.

This is release 1.5 (commit cd396d4), which replaces release 1.4 (commit
a992f50, runs r32 and r33). Its RTL
changes what two ports do around a reset, as the interface document gives
(Resets), and each crossing's holding register carries one more bit. Its ECO
also changes the clock of register paths that stay below the setup floor
(specification, Repair and ECO margins). Run r35 is the ECO of commit ec89c0b
on the base database of run r34 (commit a0f72b7, whose RTL and flow up to the
ECO are those of ec89c0b), followed by ``make final-parasitics`` and ``make
views``, and the figures below are read from r35's build unless another run
is named. Run r36, the clean build of ec89c0b, rebuilt r35's final database
and views byte for byte and gave SIGNOFF PASS on cd396d4
(runs/release_1_5.rst). The outline, the pin ranges, the supply straps and the port budgets are
those of releases 1.3 and 1.4. Release 1.4 (runs/release_1_4.rst) added the
spare cells in the base layers, so that a later change of function can be made
in the metal and via layers alone (specification, Spare cells), the shared tie
cells and the reworked leaves of the register tree (specification, Clock
trees). Release 1.3 (commit 29f5b9f, runs/release_1_3.rst) differs by its
clock leaves and has no spares, release 1.2 (runs r16 and r18, commit
df5675b) also differs by its clock tree, and release 1.1 (run r15, commit
3000844) also by its port boundary and by having no decap. The section What
these notes rest on says which run each figure comes from.

Views
-----

``make views`` writes the hand-off views under ``build/views/`` from the final
database. The views of this build were written by run r35. The netlist
holds 234 spare flops (r35), whose clock pins a check of the constraints on
the netlist reports as unclocked. They are tied low on purpose
(specification, Spare cells, Pins), and ``make views`` leaves them out of its
own check of the SDC.

=========================  ========================================  ==========================================
View                       File                                      Contents
=========================  ========================================  ==========================================
GDS                        ``howrah_pci.gds``                        the block with the SRAM layouts merged in
LEF                        ``howrah_pci.lef``                        abstract view: outline, signal pins, the
                                                                     TopMetal1 supply straps as pins, and
                                                                     obstructions on every layer the block uses
Netlist                    ``howrah_pci.v``                          Verilog of the final database, without
                                                                     the cells that have no signal pin
SPEF                       ``howrah_pci_slow.spef``,                 sign-off's own extraction, with the
                           ``howrah_pci_fast.spef``                  maximum RC rules at the slow corner and
                                                                     the minimum at the fast corner
Liberty                    ``howrah_pci_slow.lib``,                  timing models at 1.08 V, 125 C and at
                           ``howrah_pci_fast.lib``                   1.32 V, -40 C
SDC                        ``howrah_pci_func.sdc``,                  the constraints of each mode with the
                           ``howrah_pci_shift.sdc``                  mean clock arrivals resolved to numbers,
                                                                     so that they read without the sign-off
                                                                     helper that the block's own SDC sources
Reports                    ``howrah_pci_stages.rpt``,                stage balance (check-stages) and register
                           ``howrah_pci_fanout.rpt``                 fanout (check-fanout) of the final database
Clock insertion            ``howrah_pci_insertion.rpt``              insertion delay of each clock at each
                                                                     corner, one corner a session, with and
                                                                     without the SDC's clock driver
Spare list                 ``howrah_pci_spares.rpt``                 each spare cluster's place and cells,
                                                                     the count and area of each kind, each
                                                                     region's farthest logic cell from a
                                                                     spare of each kind, and the report's
                                                                     checks (``make spares-report``)
=========================  ========================================  ==========================================

Each Liberty model is written in an OpenROAD session with one corner loaded,
because a session with both corners gives the fast view the slow
clock-to-output and hides hold misses at the top. The models count from the
clock pins: the driving cell that the SDC puts on every input is left off the
clock ports, so no driver delay is folded into their arcs.

The spare list is where a metal-only change starts. On r35's final database
it lists 117 sites of two clusters each, 1,872 cells in 32,692 um2 with their
468 tie cells included, and every logic cell within 150 um of a spare of each
kind. The inverters come closest to that limit: their farthest logic cell
(``_08181_``, which has no hierarchical name) lies 137.22 um from the nearest
one.

What the top receives anew
~~~~~~~~~~~~~~~~~~~~~~~~~~

Against the views of release 1.4 (r32), the views of r35 change as follows.

* The LEF keeps the outline, the 201 pins with their layers, shapes and
  directions, and the obstructions. 141 signal pins (67 west, 18 east and 56
  north) move within the ranges of their edge, since the pin placer orders
  them afresh, so the top's routes to the block must be made again.
* Each Liberty model keeps the same pins and the same 263 timing arcs, none
  added or removed. Its figures are new: the clock insertion (Insertion delay,
  below), the input loads and the clock-to-output of every output (Port loads
  and drive). So a top timed or balanced against release 1.4 must be timed and
  balanced again.
* The insertion report, the stage-balance report and the spare list are new.
  The fanout report is the same byte for byte.
* The GDS, netlist, SPEF and SDC are those of the new database. Each domain
  holds one register more than before (3,262 ``clk_core`` and 97
  ``clk_fabric`` registers), and each scan chain's length changed (Scan).

The bus now keeps ``ahb_hreadyout`` high in reset and adds one wait state
after it, and ``s_axis_tready`` waits after a compute domain reset for a
control word loaded after the release, as the interface document gives
(Resets).

The frozen start of a later metal-only change is the final database of the
release that it patches, not a new build of later sources. ``make frozen-start
START_COMMIT=<commit>``, given that release's commit, rebuilds that
database from the commit in a worktree under ``build/start``, with a build
folder of its own, and copies it to ``build/start.odb``. The change's own
sign-off configuration names that file in its ``[frozen]`` table.

Outline and pins
----------------

The die is 1947.36 x 986.58 um and the core 1927.20 x 963.90 um, inset by
10.08 um on the west and east and by 11.34 um on the south and north (runs r10
and r18, read again on r35 and the same).
The outline is fixed (see the specification, Floorplan). Pins sit on three
edges, and the south edge has none. The LEF is the reference for pin shapes.
The ranges below are pin centres read from the r10 and r18 final databases
(the same figures), counted from the die's south-west corner, and the LEF gives
the same pins. Read again from r35's final database, the shapes, ranges and
counts are the same.

=======  ======  ==============  ===========================  ========================================  =====
Edge     Layer   Pin shape (um)  Range (um)                   Ports                                     Count
=======  ======  ==============  ===========================  ========================================  =====
west     Metal3  0.72 x 0.20     y 140.70 to 846.30           ``s_axis_*``, ``clk_core``,               70
                                                              ``rst_core_n``
east     Metal3  0.72 x 0.20     y 295.26 to 691.74           ``m_axis_*``                              34
north    Metal2  0.20 x 0.72     x 1531.68 to 1936.80         ``ahb_*``, ``irq``, ``scan_in``,          95
                                                              ``scan_out``, ``scan_en``,
                                                              ``test_mode``, ``clk_fabric``,
                                                              ``rst_fabric_n``
=======  ======  ==============  ===========================  ========================================  =====

The clock and reset pins on r35: ``clk_core`` at y = 846.30 um and
``rst_core_n`` at y = 172.62 um on the west edge, ``clk_fabric`` at x =
1585.44 um and ``rst_fabric_n`` at x = 1587.36 um on the north edge. On r32
(release 1.4) ``rst_core_n`` sat at y = 174.30 um, ``clk_fabric`` at x =
1586.40 um and ``rst_fabric_n`` at x = 1588.32 um. The pin placer orders pins
within each range, so positions can move between runs while the ranges stay
within the regions that ``flow/pins.tcl`` sets.

Port loads and drive
~~~~~~~~~~~~~~~~~~~~

Every port that reaches a cell has a buffer of its own beside its pin, fixed
before the block is placed: an ``sg13g2_buf_4`` on each data, reset, control
and output port, and the first buffer of the tree on each clock port. On
run r24 the buffer lay at most 28.6 um from its pin, and its stub carried at
most 9.6 fF of wire at the slow corner (``make check-port-boundary``), so the
load and drive that the top sees stay the same whatever placement, repair or
an ECO inside the block do. The 25 inputs that reach no cell load nothing, and
six ``ahb_hrdata`` bits are driven by constants and have no timing arc.

On r35's final database, with sign-off's slow extraction of it, the same
check passes. Every buffer lies within 33.9 um of its pin, no stub carries
more than 7.1 fF of wire, and no input loads the top's driver with more than
11.8 fF (34.7 um, 7.9 fF and 12.6 fF on r32):

::

    pass  west: 70 ports, 0 failed, worst distance 33.9 um at s_axis_tdata[9] (at most 40), stub wire 7.1 fF at s_axis_tdata[43] (at most 10), input load 11.8 fF at s_axis_tdata[43] (at most 20)
    pass  east: 34 ports, 0 failed, worst distance 24.0 um at m_axis_tdata[25] (at most 40), stub wire 4.3 fF at m_axis_tdata[24] (at most 10)
    pass  north: 95 ports, 0 failed, worst distance 30.8 um at scan_in[1] (at most 40), stub wire 6.3 fF at ahb_hwrite (at most 10), input load 11.0 fF at ahb_hwrite (at most 20)

Each data input's diode now takes the site beside its buffer, on the pin's
side where the row allows, and is placed with the buffer before global
placement. On r31, the
earlier candidate, whose diodes were placed before the first global route,
three west stubs missed the limit by up to 1.0 fF.

The figures below are read from the Liberty models of run r35 by
``scripts/port_loads.py`` (pin capacitance, and for outputs the
clock-to-output delay and transition into the constraints' 20 fF, the larger
of rise and fall, and the rise transition's slope against load).

======  ==============================  ===========================  ===========================
Edge    Ports                           Slow, 1.08 V, 125 C          Fast, 1.32 V, -40 C
======  ==============================  ===========================  ===========================
west    68 stream and reset inputs      6.1 to 11.8 fF               6.2 to 10.7 fF
west    ``clk_core``                    20.4 fF                      22.1 fF
west    ``s_axis_tready``               pin 1.2 fF, 3.13 ns,         pin 0.9 fF, 1.29 ns,
                                        0.076 ns, 1.3 ns/pF          0.031 ns, 0.6 ns/pF
east    34 ``m_axis_*`` outputs         pin 1.4 to 4.3 fF, 2.74 to   pin 1.1 to 3.4 fF, 1.15 to
                                        3.90 ns, 0.061 to 0.115 ns,  1.53 ns, 0.026 to 0.042 ns,
                                        1.2 to 1.4 ns/pF             0.5 to 0.6 ns/pF
north   30 inputs that reach a cell     6.6 to 11.0 fF               6.6 to 10.1 fF
north   ``clk_fabric``                  15.2 fF                      15.1 fF
north   33 outputs with a timing arc    pin 1.5 to 5.1 fF, 1.13 to   pin 1.2 to 4.0 fF, 0.47 to
                                        3.66 ns, 0.061 to 0.087 ns,  1.46 ns, 0.026 to 0.035 ns,
                                        1.2 to 1.4 ns/pF             0.5 to 0.6 ns/pF
======  ==============================  ===========================  ===========================

The ``m_axis`` registers are clocked between 0.060 ns before and 0.004 ns
after the registers' mean arrival at the slow corner on r35 (0.029 ns before
and 0.010 ns after on r32), and their clock-to-output is at most 3.90 ns at
that corner (3.75 ns in release 1.4, 4.16 ns in release 1.3, 3.72 ns in
release 1.2), counted from the clock pin. Their budget of 3.4 ns counts from
the registers' mean arrival and is met on r35 with 2.016 ns to spare at the
slow corner (``make port-paths``, Port budgets below), against 2.058 ns on
r32.

In release 1.1 the same model gave 16 inputs over 50 fF (``s_axis_tdata[13]``
243 fF), 171 fF on ``clk_core`` and up to 163 fF of the block's own wire on an
output (runs/r16_port_buffers_decap.rst).

Layers
------

========================  ==============================================  ============================
Layer                     Use in the block                                Over the block, the chip
========================  ==============================================  ============================
Metal1 to Metal5          cell rails on Metal1, signal routing on Metal2  must not route
                          to Metal5, supply straps on Metal5 over each
                          SRAM
TopMetal1                 supply straps over the whole core, which are    must not route, joins the
                          the block's supply pins                         straps by vias from above
TopMetal2                 not used                                        free for supply straps and
                                                                          signals
========================  ==============================================  ============================

Sign-off's routing check on r10, r11, r15, r16, r18 and r32 found no signal
net above Metal5 and no supply net above TopMetal1, and neither did it on
r35.

The GDS holds decap and filler cells in the free sites of every row but no
metal fill. Sign-off does not run the kit's density rules on the block (its DRC
on r11, r15, r16, r18, r27 and r33 notes that density was not checked). A
probe ran them alone on the GDS of r33, the release 1.4 build
(runs/r33_density_probe.rst; releases 1.2 and 1.3 in runs/r18_density_probe.rst
and runs/r27_density_probe.rst): Activ (37.17%), GatPoly (23.24%) and Metal1
(37.84%) meet their bounds, and Metal2 to Metal5 (14.14, 18.47, 14.34 and
10.13%, against a minimum of 35%) and TopMetal1 (7.68%, against 25%) fall
short of their minima; no maximum is broken. The probe was not run on r35's
GDS. Metal fill over the block on Metal2 to TopMetal1, and the density check
of the filled layers, are left to the chip's fill step.

Power
-----

The block has one supply pair, ``VDD`` and ``VSS``, which also feeds the SRAMs
(their ``VDDARRAY!`` is on ``VDD``). The supply pins are the TopMetal1 straps:
25 on ``VDD`` and 26 on ``VSS``, each 3.0 um wide and 964.34 um long (964.75
um for the eleven straps east of x = 1530 um), running north to south. The two
nets alternate every 37.8 um, with the first ``VSS`` strap centred at x = 23.68
um and the first ``VDD`` strap at x = 61.48 um (runs r10 and r18, read again on
r35 and the same).

The chip must cross these straps with its own TopMetal2 straps and join the
two layers at every crossing, since the crossings are the block's only feed
points. We take the chip's TopMetal2 straps to run horizontally in ``VDD`` and
``VSS`` pairs every 140 um, with ``VDD`` at y = 37.5 um from the block's south
edge and ``VSS`` 70 um above each ``VDD`` strap. That gives 175 feed points on
``VDD`` and 182 on ``VSS``, which the sign-off configuration lists. A chip grid
at another pitch or offset needs ``make power-sources`` with
``CHIP_STRAP_PITCH`` and ``CHIP_STRAP_OFFSET`` set to match, and the IR check
run again.

Static IR drop
~~~~~~~~~~~~~~

The specification allows 3% per rail for the whole chip, and the drops of the
levels add, so the limit is shared. The block claims 0.5% per rail (6 mV at
1.20 V), and the chip must keep its own drop from the pads to the crossings
within the remaining 2.5% (30 mV).

On run r32 (release 1.4) sign-off's static check, with the feed points above
and the workload's average power of 41.40 mW at the typical corner (about 35
mA through each rail), gave a worst drop of 1.97 mV (0.164%) on ``VDD`` and
0.85 mV (0.071%) on ``VSS`` (release 1.3, r24: 2.23 and 0.67 mV at 41.10 mW).
That is about a third of the block's share, which leaves room for a heavier
workload or a somewhat coarser chip grid. Either must be confirmed by running
the check again. Sign-off's power and IR checks were not run on r35, so these
figures are release 1.4's until a sign-off run of the new build gives its own.

Decoupling
~~~~~~~~~~

The block holds 51,232 decap cells in the free sites of its rows, 1.69 nF at
the typical corner (``make decap-report`` on r35's final database), 44,059 of
them the larger ``sg13g2_decap_8``. Release 1.4 held 51,856 cells and 1.72 nF
(r32), and release 1.3, which had no spares, 52,265 cells and 1.71 nF (r24).
The spares now take 32,692 um2 of the rows. The specification (Power grid,
Decoupling) derives the need from the workload's power on r24: a cycle's
switched charge, 257 pC, held within a 48 mV droop by the decap alone would
take 5.1 nF, so the chip's own decoupling near the block must supply the rest
within the cycle. Dynamic drop was not analysed, since no tool on this
machine models it.

Clocks
------

``clk_core`` and ``clk_fabric`` are asynchronous, and the top needs no fixed
relation between them. Each clock pin drives one buffer beside it, the first
cell of the block's tree (``sg13g2_buf_16`` for ``clk_core``,
``sg13g2_buf_8`` for ``clk_fabric``), so the pins load 20.4 and 15.2 fF at the
slow corner and 22.1 and 15.1 fF at the fast corner (run r35, Liberty
models). ``make check-port-boundary`` on r35's final database finds the same
buffers and the same slow loads. The block
was timed with a ``sg13g2_buf_4`` driving every input, the clock pins
included.

Insertion delay
~~~~~~~~~~~~~~~

Insertion delay from each clock pin to the block's registers, on run r35 with
sign-off's extraction (``views/howrah_pci_insertion.rpt``, written by ``make
views``), without derates and with no driver at the clock pins, as the
Liberty models count it.

==============  ========  =========================  ===============================
Clock           Corner    Registers (ns), minimum,   SRAM clock pins (ns)
                          mean, maximum
==============  ========  =========================  ===============================
``clk_core``    slow      2.062, 2.133, 2.286        1.336 to 1.429
``clk_core``    typical   1.290, 1.343, 1.429        0.844 to 0.905
``clk_core``    fast      0.836, 0.902, 0.983        0.574 to 0.614
``clk_fabric``  slow      0.489, 0.495, 0.502        none
``clk_fabric``  typical   0.308, 0.313, 0.317        none
``clk_fabric``  fast      0.210, 0.213, 0.216        none
==============  ========  =========================  ===============================

Against release 1.4 (r32) the ``clk_core`` mean moved from 2.026 to 2.133 ns
at the slow corner and from 0.859 to 0.902 ns at the fast corner, and the
spread of the registers went from 0.227 to 0.223 ns at the slow corner with
the constraints' driver. The SRAM clock pins moved later too, and lead the
register mean by 0.703 to 0.796 ns at the slow corner (``make
check-clock-skew``, within its 0.4 to 1.0 ns). The ``clk_fabric`` mean moved
by 0.004 ns or less. The register tree of r35
is built by the same steps as that of r32, on a new placement, and its ECO
trimmed 129 leaves where that of r32 trimmed four (specification, Skew
budget). The Liberty models changed with it, so a top that was balanced to
release 1.4 must be balanced again.

Sign-off measures the mean with the constraints' ``sg13g2_buf_4`` driving the
clock pin, and so reads 2.190, 1.377 and 0.923 ns for ``clk_core`` and 0.543,
0.340 and 0.228 ns for ``clk_fabric`` on r35, as the same report gives. The
difference is that driver's delay into the pin's buffer, 0.057 ns at the slow
corner.

The port budgets below count from the registers' mean arrival, not from the
clock pin. So the top must balance its own flops that exchange data with the
block against that mean: the top's tree must reach ``clk_core`` 2.133 ns
(slow), 1.343 ns (typical) or 0.902 ns (fast) earlier than it reaches the flops
of the sample stream source and the pixel stream sink, and ``clk_fabric``
0.495, 0.313 or 0.213 ns earlier than the AHB-Lite master's flops. Whatever
imbalance is left at any corner comes out of the port budgets. The Liberty
models carry the insertion as the minimum and maximum clock tree path of each
clock pin (rising, for ``clk_core`` 1.336 and 2.286 ns slow, 0.574 and 0.983 ns
fast).
The minimum is set by the SRAM clock pins, which are clocked early on purpose
and exchange no data with ports, so the top should balance to the register
mean and not to the minimum.

The block's own hold margins were signed off with the edge that a
``sg13g2_buf_4`` gives the clock pin, so the top's clock at the pin must be no
slower than that. With an ideal edge at the pin, the worst hold slack inside
the block reads +0.256 ns at the slow corner on r35 (the same report), against
+0.256 ns at sign-off (+0.250 ns for both on r32).

The SRAM clock lead and the skew inside the block are the block's own concern
(see the specification, Clocks and resets). The registers on port paths lay
within 0.074 ns of the mean at the slow corner on r35 (sign-off's port skew,
0.077 ns on r32 and 0.172 ns on r24), and the ``clk_fabric`` registers within
0.013 ns of each other (the insertion report).

Port budgets
------------

Each budget is the outside delay from the edge at the block's registers: an
input must arrive by its maximum after that edge and stay until its minimum, and
an output must be taken by its maximum before the next edge. Every output is
timed with a 20 fF load, and the block's Liberty models give the actual
clock-to-output against load. The constraints are those of releases 1.3 and
1.4, so the budgets are the same. Sign-off met them on r32, and ``make
port-paths`` on r35 finds every port group within them at both corners and
in both modes.

.. list-table::
   :header-rows: 1
   :widths: 34 14 26 26

   * - Ports
     - Clock
     - Mode ``func`` (ns)
     - Mode ``shift`` (ns)
   * - ``s_axis_tdata``, ``s_axis_tvalid``, ``s_axis_tuser``, ``s_axis_tlast``
     - ``clk_core``
     - input 3.0, minimum 0
     - 0 both ways, bounded at 40
   * - ``s_axis_tready``
     - ``clk_core``
     - output 3.0, minimum 0
     - 0, bounded at 40
   * - ``m_axis_*``
     - ``clk_core``
     - output 3.4, minimum 0
     - 0, bounded at 40
   * - ``ahb_*`` inputs
     - ``clk_fabric``
     - input 10.0, minimum 0
     - 0, bounded at 40
   * - ``ahb_hreadyout``, ``ahb_hrdata``, ``ahb_hresp``, ``irq``
     - ``clk_fabric``
     - output 10.0, minimum 0
     - 0, bounded at 40
   * - ``scan_in[2:0]``, ``scan_out[2:0]``
     - ``clk_core``
     - bounded at 40
     - 10.0 each way, minimum 0
   * - ``scan_in[3]``, ``scan_out[3]``
     - ``clk_fabric``
     - bounded at 40
     - 10.0 each way, minimum 0
   * - ``rst_core_n``
     - none
     - any time, bounded at 7.5 without clock latency
     - the same
   * - ``rst_fabric_n``
     - ``clk_fabric``
     - rises at most 10.0 after the edge
     - 0, bounded at 40
   * - ``scan_en``, ``test_mode``
     - none
     - held at 0
     - held at 1

In mode ``func`` both clocks run at their own periods, 7.5 and 20 ns. In mode
``shift`` both run at 40 ns, the streams and the bus are held still, and only
the chains carry data.

Resets
------

Both resets are active low, both clocks must run while either reset is low,
and either reset can be applied alone, with the other domain running. Either
clock can stop outside reset, and words in flight wait for it. The
minimum low times are those of the interface document (Resets): 12
``clk_core`` cycles for ``rst_core_n`` (90 ns at 7.5 ns) and 4 ``clk_fabric``
cycles for ``rst_fabric_n`` (80 ns at 20 ns).

* ``rst_core_n`` may be asserted and released at any time. The block's
  synchroniser takes it on ``clk_core``.
* ``rst_fabric_n`` must rise synchronously to ``clk_fabric``, within 10 ns of
  the edge, as the bus reset of AHB-Lite does.
* No sequence between the two is needed. After power-up the top asserts both
  and releases them in either order. ``s_axis_tready`` stays low after a
  compute domain reset until the compute domain has taken a control word
  loaded after its release, so the first tile uses the current ``CTRL``, or
  the reset value where a fabric reset came in between.
* ``ahb_hreadyout`` is high while ``rst_fabric_n`` is low, as AHB-Lite
  requires. A transfer whose address phase is sampled at the first
  ``clk_fabric`` edge after the pin rises gets one wait state, so no transfer
  is taken by logic in reset.

Scan
----

The block has four scan chains, each between a ``scan_in`` and a ``scan_out``
pin on the north edge. Chains 0 to 2 hold the ``clk_core`` flops (1,087, 1,088
and 1,087 flops on r35) and chain 3 the ``clk_fabric`` flops (97). Each
domain has one flop more than in release 1.4 (1,086, 1,087, 1,088 and 96 on
r32), since each crossing's holding register is one bit wider. ``make
check-scan-shift`` on r35's final database found the four chains and shifted a
pattern through each. Its 234 spare flops are on no chain, since their clocks
are tied low. The tester uses the chains as follows.

* Hold ``test_mode`` high for the whole test, so that both reset pins reach the
  flops directly, and hold ``rst_core_n`` and ``rst_fabric_n`` high while
  shifting.
* Raise ``scan_en`` to shift and lower it to capture. ``scan_en`` must settle
  before either clock is pulsed.
* Pulse both clocks at 25 MHz or slower while shifting. Chain 3 shifts on
  ``clk_fabric``, so the tester needs control of both clock pins. A full load
  takes 1,088 cycles.

The chains are signed off for shifting only (mode ``shift``). No capture mode
is constrained, so capture pulses with ``test_mode`` high are not timed by
either mode. In use the top holds ``scan_en`` and ``test_mode`` low.

Antennas
--------

Each of the 100 input ports that reaches a cell has an ``sg13g2_antennanp``
diode beside the port's own buffer, placed with the buffer before global
placement (the two clock ports' diodes at the first global route), so a long
wire of the top into such a port meets a diode at the block's edge. The other
25 inputs (``ahb_htrans[0]`` and 24 unused ``ahb_hwdata`` bits) reach no gate
inside the block.

Every SRAM input that logic drives (384 pins: addresses, write data, enables)
also has a diode just outside the keep-out in front of its pin, placed in the
same step (``flow/sram_input_diodes.tcl``, from release 1.1 on). The gate of an
SRAM input sits inside the macro, and where the router joins the net's driver
only on a higher metal than the wires at the pin, those wires charge the gate
unprotected while they are made. Release 1.0 had one such input in
``g_bank[0]`` at a ratio of 260 against the rule's 200, found by a stricter
reading of the kit's antenna deck (``make check-antenna-strict``), which
sign-off's antenna check and the kit's own deck both pass. On run r16 the
block held 509 diodes (100 on the ports, 384 at the SRAM inputs and 25 from
the router's repair), its nets passed sign-off's antenna check, and the strict
check flagged no gate. The final database of r35 holds 524 diodes (100 on the
ports, 384 at the SRAM inputs and 40 from the router's repair), as did that
of r32. Its nets passed sign-off's antenna check on r35, and the strict check
on r35's GDS flagged no gate.
The top's wires to the block's outputs are the top's to check.

Timing at the top
-----------------

The block has one level, so there is no flat timing across a hierarchy to
check. Paths between the two clocks inside the block are bounded at 7.5 ns
without clock latency, and the top need not constrain them. The top times the
block with the Liberty model of each corner, or flat with the netlist and SPEF,
with the port budgets above.

What these notes rest on
------------------------

The pin, strap and outline figures were read from the r10 final database in
OpenROAD, and again from the r18, r24, r31, r32 and r35 final databases by
``make integration-figures`` (``scripts/integration_figures.tcl``), which gave
the same ranges and straps. Only the places of pins within their range moved.
The LEFs of r11 to r18 equal each other byte for byte, and the LEFs of r24,
r30 and r35 move pins within their ranges, since the pin placer orders them
afresh. The LEF of r32 equals that of r30 byte for byte. The insertion delays
and the hold slack with an ideal clock edge come from
``scripts/clock_insertion.tcl`` (part of ``make views``) on the r35 final
database with sign-off's slow, typical and fast extraction of it, one corner
a session. The clock arrivals of the ``m_axis`` registers were read in
OpenROAD on the same database with the slow extraction and the shipped SDC.
The port loads and drives come from the r35 timing models that ``make views``
wrote, read by ``scripts/port_loads.py``. The port skew and the hold at
sign-off are from sign-off's clocks and slack checks on r35, and the IR and
power figures from sign-off on r32.

Run r35 is the ECO of commit ec89c0b (``flow/eco.tcl``, at most three
passes) on the base database of run r34, followed by ``make
final-parasitics`` and ``make views``, all at NUM_CORES=7. On a copy of r35's
build, in a build folder apart from r35's, we ran ``make integration-figures``, ``make
decap-report``, ``make check-scan-shift``, ``make check-port-boundary``,
``make check-clock-skew``, ``make clock-nets``, ``make spares-report``,
``make port-paths`` and ``make check-antenna-strict``, read the Liberty models
with ``scripts/port_loads.py``, counted the diodes and tie cells by name in
OpenROAD, and compared the views with those of release 1.4. Each of these
checks passed. Sign-off ran on that copy only with ``--only``, and its
routing, antenna, clocks and slack checks passed. The whole sign-off run
followed: ``make signoff-run SIGNOFF_ARGS=--record`` on r35 failed the
rebuilt check alone, since the views then committed were release 1.4's, and
passed 29 checks, the planted faults 11 of 11 among them, with every own
check passing. Commit cd396d4 adds r35's views and recorded figures.
Run r35-release, ``make release`` on r35's build at cd396d4, gave SIGNOFF
PASS with 17 of 17 faults caught. Run r36, the clean build of ec89c0b, came
out byte-equal to r35 (GDS and SPEF apart from their time stamps) and gave
SIGNOFF PASS on cd396d4 with every own check passing (release 1.5;
runs/release_1_5.rst).

Sign-off on r10 failed its grid, routing and DRC checks (causes in its run
record). Run r11, the clean build of 3644c4b with those fixed, gave SIGNOFF
PASS and passed the release bars (release 1.0). Run r15, the clean build of
3000844 with the SRAM input diodes, gave SIGNOFF PASS and passed the release
bars (release 1.1; runs/release_1_1.rst). Run r18, the clean build of
df5675b with the port buffers and the decap, gave SIGNOFF PASS and passed the
release bars (release 1.2; runs/release_1_2.rst). Run r28, the clean build of
the release 1.3 commit, gave SIGNOFF PASS and passed the release bars
(runs/release_1_3.rst). Run r31, the clean build of the earlier release 1.4
candidate f8842cb, gave SIGNOFF PASS with a final database and views
byte-equal to those of r30, which wrote that candidate's views. Run
r31-release failed the release bars on one fault, whose clean copy fails the
port boundary check, so that candidate was not cut (runs/release_1_4.rst).
Run r33, the clean build of 4ebee55, was moved to a992f50, where ``make
signoff-run`` gave SIGNOFF PASS with every own check passing, and r33-release passed the release
bars with 17 of 17 faults caught (release 1.4; runs/release_1_4.rst).
