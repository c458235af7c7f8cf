Release 1.4
===========

The candidate for release 1.4 is commit f8842cb, built by run r31 (``make
signoff``'s steps in a fresh clone with an empty build folder, the last of
them on that commit) and judged at the release bars by run r31-release, both
from ``signoff`` version 1.6d. r31 gave SIGNOFF PASS. r31-release gave
SIGNOFF FAIL on faults alone, 16 of 17: the clean copy of the
``moved_port_buffer`` fault fails ``check-port-boundary``, which misses on
three stubs on this database (below), so the fault has no clean pass::

    ERROR faults       16 of 17 items passed, 579 s
            error moved_port_buffer: the command fails without the fault: make[1]: *** [scripts/checks.mk:108: check-port-boundary] Error 1

Release 1.4 is therefore not cut, and release 1.3 stays the signed-off
release. It puts spare cells into the base layers, so that a
later change of function can be made in the metal and via layers alone,
shares the tie cells, holds the clock leaves to their derivation, and takes
most of the constants out of the lanes' kept inverters. The outline, the lane
count, the clock periods, the port budgets, the constraints and the function
are those of release 1.3 (commit 29f5b9f, runs/release_1_3.rst), and the
locked testbench and cases pass unchanged. The one RTL change is in the
normalization lane and keeps its function (doc/verification.rst, RTL freeze).

How it came about
-----------------

The trials, the failed runs and their causes are recorded in
runs/r29_release_1_4_trials.rst. In short:

* ``make clock-nets`` (``scripts/clock_nets.tcl``) on release 1.3's final
  database found the two worst clock pins on ``sg13g2_buf_8`` leaves of the
  output stage with five registers over 550 um, 26 full ``sg13g2_buf_2``
  leaves over 150 ps at the slow corner, clock gates driving up to 650 um,
  and the routed spread's growth on a few nets above the leaves that detour
  round the accumulator pair.
* Spare sites and shared ties after global placement (``flow/spares.tcl``,
  ``flow/tie_share.tcl``); leaf buffers moved amid their registers, wide
  leaves cut by clones, every tree buffer sized by its estimated load
  (``flow/cts.tcl``); the ECO upsizes clock buffers whose extracted slew
  misses and repairs a block whose setup is below release 1.3's.
* Dropped on the way: clock gates moved before the tree (x2) or beside their
  subtree after it (t1, x7 and x8), a trim on the global routes (x5), a buffer
  below a wide leaf (x4), cuts of the nets above the leaves (x10).
* Failed runs: t1 (setup stalled at -0.173 ns with the gate move, then
  EST-0104 in the ECO on a fanout that counted antenna diodes), r29 (the
  views stopped on the spare flops' unclocked pins, then 15 stream input
  stubs over 10 fF because the port diodes went in after the repair's hold
  cells), r30's first start (EST-0104 with the diodes after the first
  global route).

============  ============================  ===================================================
Run           Commit                        What it gave
============  ============================  ===================================================
t1            f88d201, fresh clone          ``make signoff`` with ``--record``: ECO stalled at
                                            -0.173 ns and stopped with EST-0104; stopped
r29           81c8818, fresh clone          ``make signoff NUM_CORES=12`` with ``--record``:
                                            views stopped on the spare flops' unclocked pins;
                                            with that fixed, 29 checks passed, rebuilt and two
                                            faults failed, port boundary failed on 15 stubs
r30, first    0221131, fresh clone          repair at global route stopped with EST-0104
r30           59767e1, fresh clone          ``make signoff NUM_CORES=7 SIGNOFF_ARGS=--record``:
                                            SIGNOFF FAIL on rebuilt alone (the views of
                                            release 1.3), 30 checks passed, faults 11 of 11;
                                            its views and runs/signoff.csv are committed in
                                            f8842cb
r31           59767e1, then f8842cb,        ``make signoff`` without ``--record``, NUM_CORES=7,
              fresh clone                   run as its steps (see below)
r31-release   f8842cb, r31's build          ``make release``
============  ============================  ===================================================

Run r31 is ``make signoff``'s steps in a fresh clone with an empty build
folder: ``make clean-flow``, ``make flow NUM_CORES=7``, ``make
final-parasitics`` and ``make views`` on 59767e1, started beside r30 at the
same thread count. Its final database and views came out byte-equal to
r30's. The clone was then moved forward to f8842cb, which adds only r30's
views and runs/signoff.csv to 59767e1, and ``make signoff-run`` ran there,
without ``--record``, so that its rebuilt and record checks compare against
the committed files. Every flow input that r31 read is the same in both
commits.

Before and after
----------------

Release 1.3 is run r24 (breakdown runs/power_breakdown_r24.txt), which r27
and r28 rebuilt within sign-off's tolerance. Release 1.4 is run r31, whose
final database equals r30's byte for byte (breakdown
runs/power_breakdown_r30.txt). Power is sign-off's, at the typical corner on
the workload.

==============================================================  ====================  ====================
Figure                                                          Release 1.3           Release 1.4
==============================================================  ====================  ====================
Spare sites, cells, area (um2)                                  none                  111, 1,776, 31,015
Spare flops, multiplexers                                       none                  222, 222
Spare XOR, XNOR, NAND, NOR, AOI, OAI, buffers, inverters        none                  111 each
Spare tie cells                                                 none                  444
Tie cells of the logic (area, um2)                              4,255 (30,880)        861 (6,249)
Decap cells (typical capacitance)                               52,265 (1.71 nF)      51,519 (1.70 nF)
Power, block (mW)                                               41.10                 43.10
Clock network (mW)                                              8.64                  10.49
Registers, spare flops included (mW)                            15.64                 15.74
Combinational logic, spares and other cells (mW)                10.06                 10.11
SRAM macros (mW)                                                6.76                  6.76
Spare cells (mW, leakage)                                       none                  0.0002
Tree builder's buffers and dummy loads (mW)                     6.27                  5.85
Trim buffers, tree step (mW, cells)                             0.44 (226)            2.85 (472)
ECO trims, clones and gate delays (mW)                          0.34                  0.36
Balancing delays, fanout-split buffers (mW)                     0.72, 0.20            0.56, 0.22
SRAM branch and port buffers, clock gates (mW)                  0.44, 0.23            0.43, 0.22
Clock-net switching: wires, register pins, cell inputs (mW)      2.11, 1.08, 0.88      2.10, 1.08, 1.14
ECO on the clock: trims, upsized buffers                        44, none              3, 7
Clock-pin slew at typical (ps, sign-off)                        139.9                 92.2
Insertion, clk_core, slow (ns, min/mean/max)                    2.077, 2.169, 2.342   2.151, 2.256, 2.405
Insertion, clk_core, typical                                    1.288, 1.355, 1.457   1.343, 1.413, 1.508
Insertion, clk_core, fast                                       0.841, 0.898, 0.979   0.897, 0.944, 1.015
Register skew, slow, typical, fast (ns)                         0.265, 0.169, 0.137   0.254, 0.165, 0.118
Setup, worst (ns, sign-off)                                     +0.084                +0.141
Hold, worst (ns, sign-off)                                      +0.079                +0.081
Static IR drop, VDD and VSS                                     2.23 and 0.67 mV      2.13 and 0.85 mV
Logic cells (sign-off)                                          32,768                32,617
Cell area (um2, sign-off)                                       601,924               612,160
==============================================================  ====================  ====================

Insertion is sign-off's extraction with the constraints' driver on the clock
pin and no derates (``views/howrah_pci_insertion.rpt``). The logic cells
fell by 151 with the lanes' constants, and the spares are counted apart.

Against the release's targets:

* Met: the worst clock pin at typical, 92.2 ps against 120; setup +0.141 ns
  and hold +0.081 ns, both above release 1.3's; register skew within 0.3 ns
  at every corner; the block's power, 43.10 mW against 44.0; Liberty slew and
  fanout on every clock net; IR 0.178%; DRC, LVS and antenna clean with the
  spares; equivalence, the locked bench and the spare report.
* Missed: the clock network, 10.49 mW against 10.0. The leaf moves and cuts
  leave many leaves early, and the tree step's trim delays 472 of them, whose
  buffers take 2.85 mW where release 1.3's 226 took 0.44 mW. The one attempt
  at fewer trims, without the drive step (trial x12), trimmed 604 leaves, so
  the drive step stays. A tree step that balances the moved and cut leaves
  without a buffer for each was not built.
* Missed: ``check-port-boundary`` fails on three stream input stubs, at 10.1,
  10.5 and 11.0 fF against 10 fF (``s_axis_tdata[21]``, ``[18]`` and ``[30]``),
  with every buffer within 29.7 um of its pin and every input load within
  15.7 fF of its 20. Release 1.3's worst stub was 9.3 fF. Moving the diodes
  ahead of the repair took r29's 15 misses down to these three; what makes
  them longer than on release 1.3 was not found.
* Open: the nets above the leaves that still reach their buffer inputs at
  more than 150 ps at the slow corner, listed by ``make clock-nets`` as notes.

