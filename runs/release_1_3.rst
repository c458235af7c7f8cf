Release 1.3
===========

Release 1.3 is commit 29f5b9f, built by run r28 (a clean ``make signoff`` of
that commit) and judged at the release bars by run r28-release, both from
``signoff`` version 1.6d. It recovers clock
power. The register tree is built from buffers sized to their loads instead of
``sg13g2_buf_16`` at every level, the ECO trims the routed tree's skew, and
three groups of registers that held their value in most cycles got clock gates
of their own. The outline, the lane count, the clock periods, the port
budgets, the constraints and the function are those of release 1.2 (commit
df5675b, runs/release_1_2.rst), and the locked testbench and cases pass
unchanged.

How it came about
-----------------

``make power-breakdown`` on release 1.2's final database
(runs/power_breakdown_r18.txt) decided the changes. The trials of the tree,
the runs r19 to r24 and the causes of each failed run are recorded in
runs/r24_clock_power.rst. In short:

* The tree builder is given a buffer list and a buffer for each role:
  ``sg13g2_buf_2`` at the leaves, ``sg13g2_buf_8`` in the tree and at the
  roots, ``sg13g2_buf_4`` for the trim (specification, Clock trees).
* ``flow/cts.tcl`` delays a clock gate as a whole when all its registers are
  early, and its leaf trim no longer passes the latest register (r19 ran away).
* ``sg13g2_buf_4`` tree buffers routed to 0.463 ns of skew (r20), and
  ``sg13g2_buf_8`` ones to 0.315 ns (r22), so the ECO trims the leaves again on
  the extracted wires (``ECO_SKEW_TARGET``, 0.27 ns). Routing the clock nets on
  Metal4 and Metal5 alone gave 0.338 ns (r23) and was dropped.
* Clock gates for the accumulators' old values, the output stage's pass
  settings and the stream input's beat registers (commit e65862c), each with
  its figure from the breakdown in the commit message.
* The ECO's hold margin went from 0.05 to 0.08 ns, since the gated settings
  registers launch early into the ``m_axis`` registers and r20 left +0.052 ns.

==============  ===========================  ==================================================
Run             Commit                       What it gave
==============  ===========================  ==================================================
r24             89032d2 (r22's base flow)    the ECO with the skew trim, the views and sign-off
                                             with ``--record``: every check passed but rebuilt
                                             (the views of release 1.2), every own check passed;
                                             its views, picture, breakdown and runs/signoff.csv
                                             were committed in 2e7a395
r25             2e7a395, fresh clone         ``make signoff NUM_CORES=8``: rebuilt failed, since
                                             the ECO took its hold cells in an order of memory
                                             addresses; stopped
r26             ef568ff, r25's base          the ECO and the views again, with the cells taken
                                             in the order of their names
r27             ef568ff, fresh clone         ``make signoff NUM_CORES=8 SIGNOFF_ARGS=--record``
r27-release     ef568ff, r27's build         ``make release``: SIGNOFF FAIL on faults alone, 13
                                             of 14; the power breakdown's fault could not run,
                                             since sign-off's copy of the project holds no
                                             sign-off folder and the clean command found no
                                             typical SPEF
r27-release-2   29f5b9f, r27's build         ``make release`` with the breakdown reading copies
                                             under build/power/signoff
r28             29f5b9f, fresh clone         ``make signoff NUM_CORES=8``, without ``--record``
r28-release     29f5b9f, r28's build         ``make release``
==============  ===========================  ==================================================

Run r27 is ``make signoff NUM_CORES=8 SIGNOFF_ARGS=--record`` in a fresh clone
of ef568ff, its ``build`` a link to a new, empty folder under /var/cache. It
ended in SIGNOFF PASS with 31 checks passing (frozen, levels and record not
applicable), among them rebuilt (the LEF equal to views/, the Liberty models
within 1% or 0.5 ps of r24's) and DRC with the kit's extra rules (703 s).
Every own check passed, the power breakdown included. Its final database
equals r26's byte for byte, so the ECO now repeats. A release's clean run is meant to
run without ``--record``. r27 carried it, which only wrote its figures
instead of comparing them, and the release run then
compared them with the committed runs/signoff.csv (r24's).

Run r27-release-2 is ``make release`` on r27's build with the configuration
of 29f5b9f (23 minutes): SIGNOFF PASS at the release bars, nothing open,
14 of 14 faults caught, the new power breakdown fault
(``truncated_activity``) among them, the record check within 2% of
runs/signoff.csv.

Since r27 built ef568ff and carried ``--record``, the release commit itself
was built again. Run r28 is ``make signoff NUM_CORES=8`` in a fresh clone of
29f5b9f, its ``build`` a link to a new, empty folder under /var/cache (68
minutes). It ended in SIGNOFF PASS with 32 checks passing (frozen and levels
not applicable): rebuilt (LEF equal to views/, Liberty models with 0 entries
outside tolerance), record (18 figures within their bounds of
runs/signoff.csv), DRC with the kit's extra rules (862 rules, 779 s) and the
eight faults planted in every run. Every own check passed, the power breakdown
included (41.1016 mW, equal to sign-off's, and its output equal to
runs/power_breakdown_r27.txt but for the input paths in its header). Its final
database equals r27's byte for byte; its Liberty models and stage report equal
r27's, and its sign-off figures equal r27's to the last digit.

Run r28-release is ``make release`` on r28's build (20 minutes): SIGNOFF PASS
at the release bars, nothing open, 14 of 14 faults caught (the faults check
took 765 s), record within its bounds. runs/signoff_excerpt.txt is its output.

Before and after
----------------

Release 1.2 is run r16 (whose database r17 and r18 rebuilt byte for byte),
with its breakdown from r18. Release 1.3 is run r24 (breakdown
runs/power_breakdown_r24.txt; r27's is runs/power_breakdown_r27.txt), which
r27 and r28 rebuilt within sign-off's tolerance (setup +0.084 ns and hold
+0.079 ns on both). Power is sign-off's, at the typical corner on the workload.

====================================================  ==================  ==================
Figure                                                Release 1.2         Release 1.3
====================================================  ==================  ==================
Power, block (mW)                                     52.60               41.10
Clock network (mW)                                    18.68               8.64
Registers (mW)                                        16.74               15.64
Combinational logic and other cells (mW)              10.41               10.06
SRAM macros (mW)                                      6.78                6.76
Tree builder's buffers and dummy loads (mW)           14.29               6.27
Trim buffers, tree step (mW)                          2.80                0.44
ECO trims and clock gate delay (mW)                   none                0.34
Balancing delays (mW)                                 0.90                0.72
Fanout-split buffers (mW)                             0.03                0.20
SRAM branch and port buffers (mW)                     0.44                0.44
Clock gates (mW)                                      0.23                0.23
Clock-net switching: wires, register pins, cell       2.15, 1.20, 2.32    2.11, 1.08, 0.88
inputs (mW)
Registers of the accumulate, output-stage and         1.95                0.96
stream-input units (mW)
Clock-net drivers: ``sg13g2_buf_16``                  954                 6
``sg13g2_buf_8``                                      11                  609
``sg13g2_buf_4``                                      472                 270
``sg13g2_buf_2``                                      10                  268
delay cells, clock gates                              10, 29              10, 32
Tree builder's dummy loads                            232                 257
Cells from the clk_core port to a register            13 to 17            9 to 16
Insertion, ``clk_core``, slow (ns, min/mean/max)      1.996, 2.137,       2.077, 2.169,
                                                      2.268               2.342
Insertion, ``clk_core``, typical                      1.286, 1.376,       1.288, 1.355,
                                                      1.478               1.457
Insertion, ``clk_core``, fast                         0.890, 0.957,       0.841, 0.898,
                                                      1.053               0.979
Register skew, slow, typical, fast (ns)               0.272, 0.192,       0.265, 0.169,
                                                      0.163               0.137
Clock-pin slew at typical (ps, sign-off)              96.5                139.9
Setup, worst (ns)                                     +0.033              +0.085
Hold, worst (ns)                                      +0.072              +0.079
Static IR drop, ``VDD`` and ``VSS``                   2.07 and 1.65 mV    2.23 and 0.67 mV
Decap cells                                           49,383 (1.62 nF)    52,265 (1.71 nF)
Logic cells (sign-off)                                33,261              32,768
Cell area (um2)                                       637,199             601,924
====================================================  ==================  ==================

Insertion is sign-off's extraction with the constraints' driver on the clock
pin and no derates (``views/howrah_pci_insertion.rpt``). The targets of the
release were at most 10.0 mW for the clock network and 44.0 mW for the block,
with neither slack below release 1.2's, and all are met. The clock-pin slew
rose from 96.5 to 139.9 ps at the typical corner against sign-off's 150 ps,
since the leaves are ``sg13g2_buf_2``. That is the margin the smaller tree
used up, and a larger cluster or a longer leaf wire would break it.

What did not change, and what stays open
----------------------------------------

The RTL changed only by the three clock gates, so the latencies (11 and 8
cycles), the stage balance and the bench's pixels are those of release 1.2.
The open items of release 1.2 stand, except that the register skew is now
0.265 ns by the ECO's trim. The README lists them.
