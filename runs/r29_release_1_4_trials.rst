Trials for release 1.4: spares, shared ties and the clock leaves
=================================================================

Release 1.3's tree left two register leaves at 139.9 and 139.7 ps of clock-pin
slew at the typical corner, both ``sg13g2_buf_8`` leaves of the output
stage's settings gate with five registers over 550 um. ``make clock-nets``
(``scripts/clock_nets.tcl``), run on r28's final database with sign-off's
extraction, failed 100 of 2,396 items: 72 nets over 150 ps at the slow corner
and 28 over 120 ps at typical. Besides those leaves it found:

* 21 of the 32 clock gates driving their subtree's first buffer over 300 to
  650 um of Metal3, at up to 580 ps (``u_stream_in.beat_clk``), since the
  placer puts a gate beside its enable logic and the tree builder roots the
  subtree amid the registers;
* 26 full ``sg13g2_buf_2`` leaves over 150 ps at the slow corner, with 21 to
  29 fF of wire against the derivation's 20 fF (at most 107.9 ps at typical);
* a few ``sg13g2_buf_8`` nets above the leaves that detour round the
  accumulator pair at 1.5 to 2.5 times their half perimeter.

The routed spread grew from 0.204 ns at the tree step to 0.315 ns on the
routed base of r28. Leaf wire accounts for about 1 ps of that. The latest
register, ``u_cdc.status_hold[0]``, gained 0.193 ns, of which 0.177 ns is one
upper net (``clknet_5_20_0``, 59.6 fF estimated and 194.4 fF extracted) and
the slew it hands down.

Trials at the tree step
-----------------------

Each trial ran the flow from synthesis, or from the placement of the trial
named, to the tree step at 6 or 7 threads. Insertion is that of
``4_clock_arrival.rpt`` (slow corner, estimated wires).

.. list-table::
   :header-rows: 1
   :widths: 8 52 10 10 10 10

   * - Trial
     - Change against the one before
     - Latest (ns)
     - Gate delays
     - Leaf trims
     - Result
   * - x1
     - release 1.3's flow with spares and shared ties
     - 2.209
     - 2
     - 135
     - kept
   * - x2
     - clock gates moved to their registers' median before the tree
     - 2.681
     - not read
     - 415
     - dropped
   * - x5
     - x1 on the new RTL, with a trim on the global routes
     - 2.272
     - 3
     - 153
     - trim dropped
   * - x4
     - x5, leaves over 120 um cut with a buffer below the leaf where the parent is full, leaf buffers upsized by estimated load
     - 2.357
     - 12
     - 506
     - dropped
   * - x6
     - x4 with clones of the leaf buffer only
     - 2.274
     - 5
     - 212
     - kept
   * - x7
     - x6, clock gates moved beside their subtree once the tree is built
     - 2.274
     - 28
     - 279
     - run t1
   * - x8
     - x7, leaf buffers moved amid their registers, dummy loads left out of the register count, every tree buffer sized by estimated load
     - 2.182
     - 34
     - 426
     - routed, ECO stopped
   * - x9
     - x8 without the gate move
     - 2.182
     - 12
     - 417
     - routed
   * - x10
     - x8, nets above the leaves wider than 300 um cut by clones as well
     - 2.446
     - 52
     - 746
     - dropped

Cutting the nets above the leaves (x10) moved 90 tree buffers off the tree
builder's branch points, and the latest register came 0.26 ns later.

On x5 the global routes put the register spread at 0.474 ns where routing had
given 0.315 ns on release 1.3, and a trim there would have added 482
buffers, so it was dropped before it ran.

Run t1
------

t1 was a whole ``make signoff`` with ``--record`` of f88d201 (x7's
configuration). Its routed base, with sign-off's extraction, still had 15
clock nets over 150 ps at the slow corner: four ``sg13g2_buf_2`` leaves now
driving moved clock gates over up to 134 fF (468 ps), five nets of the output
stage's gates above the leaves, three level-14 ``sg13g2_buf_8`` leaves and two
``sg13g2_buf_2`` leaves just over. The ECO took setup from -0.630 to -0.166 ns
and then stalled at -0.173 ns on a lane path with 0.31 ns of clock skew
against it (launch at 2.360 ns, capture at 2.046 ns; the same path met with
+0.18 ns on r28). Its third pass stopped in ``repair_design``:

::

    clkbuf_5_31__f_port_buffer_clk_core_net_regs/X      8      9        (VIOLATED)
    ECO pass 3: 2 limits missed
    [ERROR EST-0104] inconsistent parasitics state

The fanout of 9 was five buffers and four antenna diodes, which sign-off
leaves out of the count, so the pass repaired a limit that the block met. The
ECO now counts loads without diodes. The spare report passed on t1's database
after the second pass: 116 sites, every logic cell within 140.6 um of every
kind.

Trial x8, routed
----------------

x8 ran on from its tree step to the ECO. On its routed base, with sign-off's
extraction, the worst clock pin at the typical corner was 97.4 ps (139.9 ps on
release 1.3). Thirteen nets were over the limits, all of them above the
leaves: the output stage's two gated trees and two level-14 nets that run
round the accumulator pair (wire 161.6 to 202.2 fF). Two of them also drive
registers, at 163.0 and 165.9 ps at the slow corner. The ECO's new clock drive
step then read the timer's slew, which is in ns, as seconds and took every
clock net for a miss (``clock buffer clk_core_gate_delay_0 to sg13g2_buf_4,
sink slew 32671000000.0 ps``), so x8's ECO was stopped and the step fixed
(05feb92).

Trial x9, routed
----------------

x9 is x8 without the gate move, from t1's placement at 4 threads, with the
fixed clock drive step. The ECO's first pass found the routed register spread
at 0.268 ns, under ``ECO_SKEW_TARGET``, so it trimmed nothing, upsized ten
tree buffers whose nets reached a sink at 145.7 to 227.3 ps (six
``sg13g2_buf_8`` to ``sg13g2_buf_16``, four ``sg13g2_buf_2`` to
``sg13g2_buf_4``) and took setup from -0.595 to +0.090 ns. Its second pass
upsized one more and left the spread at 0.246 ns, and the third changed
nothing::

    pass 1 start    slow  setup   -0.595 ns  tns    -2.883 ns  hold    0.225 ns
    pass 1 routed   slow  setup    0.088 ns  tns     0.000 ns  hold    0.222 ns
    pass 2 routed   slow  setup    0.080 ns  tns     0.000 ns  hold    0.220 ns
    pass 2 routed   fast  setup    2.689 ns  tns     0.000 ns  hold    0.080 ns
    pass 3: 0 cells added or resized, wires removed from 0 nets

Against t1, which moved the clock gates and stalled at -0.173 ns, the move
was the difference, so the gates stay where the placer puts them and their
own nets are listed by the clock nets check without failing it.

Checks on x9
------------

Sign-off's checks without the decks, the bench and the faults passed on x9's
final database (20 of 20, ``signoff run --only ... --out build/signoff/x9``):
structure, equivalence and crossings with the spares in, setup +0.0796 ns,
hold +0.0799 ns, register skew 0.246 ns, clock-pin slew at typical 92.2 ps,
42.67 mW, clock network 9.87 mW and IR 0.084%. Two own checks failed:

::

    FAIL  dir: 252 registers, worst copy g_lane[0].u_norm_lane/g_vector[2].g_state.g_y_dir[1].dir$_DFF_P_ with 23 loads (at most 16)
    FAIL  west: 70 ports, 2 failed, ... stub wire 11.2 fF at s_axis_tdata[42] (at most 10)

* The RTL change of b3dc583 had also wired the top steered bit of each
  vectoring stage straight to its direction copy, which then fed the stage's
  sign extension. That bit goes through its inverter again (81c8818); on
  trial x11's global placement the worst copy drives 14 loads, and the locked
  bench passes.
* A spare site at the west edge, amid the stream inputs' buffers, pushed two
  port diodes off. Spare sites now keep 40 um from the west and north edges,
  where the input ports are.

Since the ECO stopped at +0.080 ns, below release 1.3's +0.084 ns, a pass now
also repairs a block whose setup slack is below ``ECO_SETUP_FLOOR`` (0.085 ns).

Run r29
-------

r29 was ``make signoff NUM_CORES=12 SIGNOFF_ARGS=--record`` of 81c8818 in a
fresh clone with an empty build folder. Its tree step moved 60 leaf buffers,
cut 44 leaves with 72 clones (37 left whole), upsized 74 tree buffers and
trimmed 472 leaves, with the latest register at 2.325 ns. Routed, the spread
was 0.343 ns where x9's had been 0.268 ns, and the ECO trimmed 137 leaves
and upsized six clock buffers in its first pass, then 3 and 4 more leaves,
and took setup from -0.107 to +0.117 ns. ``make views`` then stopped::

    Error: views_sdc.tcl, 18 constraints/func.sdc on build/flow/results/ihp-sg13g2/howrah_pci/eco/6_final.odb:
    Warning: There are 222 unclocked register/latch pins.
      spare_bus_052a_flop/CLK

The views' own reading of the constraints now leaves out a warning that
lists only spare flops (0035ed7, fc44fc0). With that, ``make views`` and the
sign-off run ran on r29's database: SIGNOFF FAIL with 29 checks passing,
failed rebuilt (the views of release 1.3, as expected) and faults (9 of 11,
two faults that picked spare cells; fixed in eeece78, then 11 of 11 on r29's
build). Sign-off's figures: 43.73 mW, clock network 11.11 mW, setup
+0.117 ns, hold +0.080 ns, register skew 0.271 ns, clock pins at typical
90.3 ps, IR 0.178%, 32,617 logic cells. The own checks passed but one:

::

    FAIL  s_axis_tdata[29]: stub wire 18.2 fF (at most 10), input load 22.9 fF (at most 20)
    FAIL  west: 70 ports, 15 failed, worst distance 29.7 um at s_axis_tdata[60] (at most 40), ...

The repair's hold cells for the stream inputs sat beside the port buffers,
29 ``sg13g2_dlygate4sd3_1`` at x = 10 to 55 um and y = 130 to 200 um
against two ``sg13g2_dlygate4sd1_1`` there on r28, and the diodes, placed after the repair,
landed up to 40 um from their buffers. The diodes now go in first and are
held in place.

The clock network took 11.11 mW against 10.0, 2.47 mW more than release 1.3:
472 trim buffers at the tree step took 2.59 mW (226 took 0.44 mW on r24), and
the ECO's trims, the leaf clones and the gate delays 1.42 mW (0.34 mW). The
leaf moves and cuts make many leaves arrive early, and the trim delays them
again. Trial x12, r29's placement without the drive step, trimmed 604 leaves
with the latest register at 2.425 ns, so the drive step saves trims and
stays.

Run r30, first start
--------------------

r30 placed the port diodes after the first global route. Its repair
stopped::

    repair_design -verbose -cap_margin 20 -slew_margin 20
    [ERROR EST-0104] inconsistent parasitics state

The diodes now go in before the first global route, in the global-route
hook, which adds only the diodes that are missing (59767e1).

Trials y1 to y3, after r31
--------------------------

r31's tree step trimmed 472 leaves. Its registers' clock arrivals, read
from r31's tree database at the slow corner on placement RC in an OpenROAD
session (not committed), put the latest registers behind a few clock gates
of the lanes (the phasor registers behind each lane's ``g_gate[6]``, 2.31 to
2.33 ns, under two balancing buffers of the tree builder), while 918 of the
993 ungated registers had a trim buffer of their own. A trim at the full
clock rate takes about 6 uW, and 343 of the 472 took more than 4 uW on the
workload where 57 of release 1.3's 226 did (sign-off's instance powers of
r31 and r28). The subtree trim delayed only clock gates, so no cell above
the ungated leaves could take their trims' place.

r31's diodes of the stream inputs sat 20 to 28 um beyond their buffers, at
x = 33 to 41 um against buffers at x = 13 to 17 um, in the final database:
each was placed on its buffer's site and legalised to the nearest free one,
and the port buffers fill the rows along the west edge. The three stubs over
10 fF are those whose diode landed farthest.

============  ========================================  ===========================================
Trial         Change, start                             What it gave
============  ========================================  ===========================================
y2            subtree trim at any tree cell, from       9 subtrees delayed (2 at a clock gate), 171
              r31's placement, tree step only           leaves trimmed, spread 0.180 ns slow and
                                                        0.112 ns fast at the tree step
y3            y2 and each leaf trim sized by its load   175 leaves trimmed, spread 0.180 ns; routed
              (``CLOCK_DRIVE_LOADS``), from r31's       to 0.322 ns, 44 ECO trims and 8 upsized
              placement, on to the ECO                  tree buffers, 0.239 ns after the ECO; clock
                                                        network 9.16 mW, block 41.70 mW, setup
                                                        +0.203 ns, hold +0.082 ns (sign-off)
y1            y3's tree step and each data input's      19 subtrees delayed, 122 leaves trimmed;
              diode beside its buffer, from             routed to 0.295 ns, 4 ECO trims and 10
              r31's floorplan, on to the ECO            upsized tree buffers, 0.223 ns slow and
                                                        0.152 ns fast after it; clock network
                                                        8.80 mW, block 41.39 mW, setup +0.136 ns,
                                                        hold +0.067 ns (sign-off); every west stub
                                                        within 7.9 fF, check-port-boundary passed
y1, eco_2     ``make eco_2`` on y1's result with        17 hold delay cells in pass 1, nothing in
              ``ECO_HOLD_FLOOR``                        pass 2; setup +0.136 ns, hold +0.084 ns
                                                        (sign-off slack check)
============  ========================================  ===========================================

On y1 the ECO's first pass repaired hold with its margin and then changed
the clock (four trims, ten upsized tree buffers), and its second pass found
no limit missed at +0.067 ns, below release 1.3's +0.079 ns. The ECO now
counts hold below ``ECO_HOLD_FLOOR`` (0.08 ns) as a miss, as it counts setup
below ``ECO_SETUP_FLOOR``; y1's second round showed the repair that then
follows. The tree step's clock power was also estimated on each trial's tree
database in the same uncommitted session (typical Liberty, placement RC,
r31's activity): 10.32 mW for r31 (sign-off then gave 10.49 mW), 9.30 for
y2 and 9.06 for y3. Those estimates chose y3 over y2; every other figure in
the table is sign-off's or an own check's.
