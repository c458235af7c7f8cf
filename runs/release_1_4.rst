Release 1.4
===========

Release 1.4 is commit a992f50, built by run r33 (``make signoff``'s steps in a
fresh clone with an empty build folder, the last of them on that commit) and
judged at the release bars by run r33-release, both from ``signoff`` version
1.6d. r33 gave SIGNOFF PASS with 32 checks passing, and every own check
passed. r33-release gave SIGNOFF PASS with every planted fault caught, 17
of 17, the six that are planted only at a release among them::

    PASS  faults       17 of 17 items passed, 586 s
    SIGNOFF PASS howrah_pci: 32 passed; not applicable: frozen, levels

runs/signoff_excerpt.txt is r33-release's whole output.

It puts spare cells into the base layers, so that a later change of function
can be made in the metal and via layers alone, shares the tie cells, holds the
clock leaves to their derivation, and takes most of the constants out of the
lanes' kept inverters. The outline, the lane count, the clock periods, the
port budgets, the constraints and the function are those of release 1.3
(commit 29f5b9f, runs/release_1_3.rst), and the locked testbench and cases
pass unchanged. The one RTL change is in the normalization lane and keeps its
function (doc/verification.rst, RTL freeze).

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
  misses and repairs a block whose setup or hold is below release 1.3's.
* A first candidate, commit f8842cb (runs r30 and r31), passed sign-off but
  missed two targets and the release bars: its tree step trimmed 472 leaves,
  918 of the 993 ungated registers among them, for 2.85 mW, and the clock
  network drew 10.49 mW; three stream input stubs routed at up to 11.0 fF,
  since their diodes were legalised 20 to 28 um beyond their buffers, so the
  clean copy of the ``moved_port_buffer`` fault failed ``check-port-boundary``
  and r31-release gave SIGNOFF FAIL on faults alone, 16 of 17.
* The fixes (trials y1 to y3): the subtree trim delays the highest tree cell,
  gate or buffer, whose registers are all early, and each leaf trim is sized
  by its load (9335d74); each data input's diode is placed with its buffer
  before global placement (9802050); and the ECO counts hold below release
  1.3's as a miss (4ebee55), since y1's second pass left +0.067 ns.
* Dropped on the way: clock gates moved before the tree (x2) or beside their
  subtree after it (t1, x7 and x8), a trim on the global routes (x5), a buffer
  below a wide leaf (x4), cuts of the nets above the leaves (x10), the tree
  without the drive step (x12).
* Failed runs: t1 (setup stalled at -0.173 ns with the gate move, then
  EST-0104 in the ECO on a fanout that counted antenna diodes), r29 (the
  views stopped on the spare flops' unclocked pins, then 15 stream input
  stubs over 10 fF because the port diodes went in after the repair's hold
  cells), r30's first start (EST-0104 with the diodes after the first
  global route), the first start of y1 (the tree builder stopped with
  ODB-0370 on the clock ports' diodes, which now wait for global routing).

============  ============================  ===================================================
Run           Commit                        What it gave
============  ============================  ===================================================
r30           59767e1, fresh clone          first candidate, ``make signoff NUM_CORES=7
                                            SIGNOFF_ARGS=--record``: SIGNOFF FAIL on rebuilt
                                            alone, port boundary failed on three stubs
r31           59767e1, then f8842cb,        first candidate's clean build: SIGNOFF PASS, port
              fresh clone                   boundary failed
r31-release   f8842cb, r31's build          SIGNOFF FAIL on faults alone, 16 of 17
r32           4ebee55, fresh clone          ``make signoff NUM_CORES=7 SIGNOFF_ARGS=--record``:
                                            SIGNOFF FAIL on rebuilt alone (the first
                                            candidate's views), 30 checks passed, faults 11
                                            of 11, every own check passed; its views and
                                            runs/signoff.csv are committed in a992f50
r33           4ebee55, then a992f50,        ``make signoff`` without ``--record``, NUM_CORES=7,
              fresh clone                   run as its steps (below): SIGNOFF PASS, 32 checks,
                                            every own check passed
r33-release   a992f50, r33's build          ``make release``: SIGNOFF PASS, faults 17 of 17
============  ============================  ===================================================

Run r33 is ``make signoff``'s steps in a fresh clone with an empty build
folder: ``make clean-flow``, ``make flow NUM_CORES=7``, ``make
final-parasitics`` and ``make views`` on 4ebee55, started eight minutes after
r32 at the same thread count. Its final database came out byte-equal to
r32's, and so did its LEF, Liberty models, netlist, SDC and reports; its GDS
and SPEF files differ from r32's only in their time stamps. The clone was
then moved forward to a992f50, which adds only r32's views and
runs/signoff.csv to 4ebee55, and ``make signoff-run`` ran there, without
``--record``, so that its rebuilt and record checks compare against the
committed files. Every flow input that r33 read is the same in both commits.
From r33's output::

    PASS  rebuilt      4 of 4 items passed, 0 s
    PASS  faults       11 of 11 items passed, 86 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS howrah_pci: 32 passed; not applicable: frozen, levels

Before and after
----------------

Release 1.3 is run r24 (breakdown runs/power_breakdown_r24.txt), which r27
and r28 rebuilt within sign-off's tolerance. The first candidate is run r31,
whose final database equals r30's byte for byte (breakdown
runs/power_breakdown_r30.txt). Release 1.4 is run r32, whose final database
equals r33's (breakdown runs/power_breakdown_r32.txt). Power is sign-off's,
at the typical corner on the workload.

==============================================================  ====================  ====================  ====================
Figure                                                          Release 1.3           First candidate       Release 1.4
==============================================================  ====================  ====================  ====================
Spare sites, cells, area (um2)                                  none                  111, 1,776, 31,015    115, 1,840, 32,133
Spare flops, multiplexers                                       none                  222, 222              230, 230
Spare XOR, XNOR, NAND, NOR, AOI, OAI, buffers, inverters        none                  111 each              115 each
Spare tie cells                                                 none                  444                   460
Tie cells of the logic                                          4,255                 861                   846
Decap cells (typical capacitance)                               52,265 (1.71 nF)      51,519 (1.70 nF)      51,856 (1.72 nF)
Power, block (mW)                                               41.10                 43.10                 41.40
Clock network (mW)                                              8.64                  10.49                 8.80
Registers, spare flops included (mW)                            15.64                 15.74                 15.72
Combinational logic, spares and other cells (mW)                10.06                 10.11                 10.12
SRAM macros (mW)                                                6.76                  6.76                  6.76
Tree builder's buffers and dummy loads (mW)                     6.27                  5.85                  6.77
Trim buffers, tree step (mW, cells)                             0.44 (226)            2.85 (472)            0.27 (122)
Subtree delays, tree step (mW, cells)                           0.004 (1)             0.06 (15)             0.03 (19)
Balancing delays, fanout-split buffers (mW)                     0.72, 0.20            0.56, 0.22            0.62, 0.18
Clock-net switching: wires, register pins, cell inputs (mW)      2.11, 1.08, 0.88      2.10, 1.08, 1.14      1.96, 1.08, 0.94
ECO on the clock: trims, upsized buffers                        44, none              3, 7                  4, 10
Clock-pin slew at typical (ps, sign-off)                        139.9                 92.2                  91.4
Insertion, clk_core, slow (ns, min/mean/max)                    2.077, 2.169, 2.342   2.151, 2.256, 2.405   1.964, 2.084, 2.191
Insertion, clk_core, typical                                    1.288, 1.355, 1.457   1.343, 1.413, 1.508   1.229, 1.312, 1.407
Insertion, clk_core, fast                                       0.841, 0.898, 0.979   0.897, 0.944, 1.015   0.814, 0.880, 0.971
Register skew, slow, typical, fast (ns)                         0.265, 0.169, 0.137   0.254, 0.165, 0.118   0.227, 0.178, 0.157
Setup, worst (ns, sign-off)                                     +0.084                +0.141                +0.139
Hold, worst (ns, sign-off)                                      +0.079                +0.081                +0.084
Worst port stub (fF, ``check-port-boundary``)                   9.3                   11.0                  7.9
Static IR drop, VDD and VSS                                     2.23 and 0.67 mV      2.13 and 0.85 mV      1.97 and 0.85 mV
Logic cells (sign-off)                                          32,768                32,617                32,617
Cell area (um2, sign-off)                                       601,924               612,160               607,946
==============================================================  ====================  ====================  ====================

Insertion is sign-off's extraction with the constraints' driver on the clock
pin and no derates (``views/howrah_pci_insertion.rpt``). The logic cells
fell by 151 with the lanes' constants, and the spares are counted apart. The
subtree delays of release 1.3 and the first candidate were delay cells in
front of clock gates alone, and their power is read from sign-off's instance
powers of r28, r31 and r32, since the earlier breakdowns count them among
other clock cells.

Against the release's targets:

* Met: the clock network, 8.80 mW against 10.0, and the block, 41.40 mW
  against 44.0; the worst clock pin at typical, 91.4 ps against 120; setup
  +0.139 ns and hold +0.084 ns, both above release 1.3's; register skew
  within 0.3 ns at every corner; Liberty slew and fanout on every clock net;
  IR 0.164%; DRC, LVS and antenna clean with the spares; equivalence, the
  locked bench, the spare report and every other own check, the port
  boundary included.
* The clock network costs 0.16 mW more than release 1.3's. The leaves now
  drive their registers from buffers amid them, and the tree builder's cells
  take 6.77 mW against 6.27; the trims take 0.27 mW against 0.44.
* The ECO still trims: routing took the spread from 0.180 ns at the tree step
  to 0.295 ns, and the ECO trimmed four leaves and upsized ten tree buffers
  whose nets reached a sink at more than 145 ps, for 0.227 ns (specification,
  Skew budget).
* Open: nets above the leaves and clock gates' own outputs that still reach
  their buffer inputs at more than 150 ps at the slow corner, listed by
  ``make clock-nets`` as notes (four buffer nets up to 244.1 ps, two of them
  the output stage's settings tree, and 25 gate outputs up to 569.9 ps); no
  clock pin is among them.
