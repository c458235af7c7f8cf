Release 1.1
===========

Release 1.1 is commit 3000844, built by run r15 and judged at the release bars
by run r15-release, both from ``signoff`` version 1.6d. It differs from
release 1.0 (commit 3644c4b, runs/release_1_0.rst) by a diode in front of every
SRAM input that logic drives, which a strict reading of the antenna rule found
missing at one input of release 1.0, and by an ECO without pin swaps, after
OpenROAD crashed in one. The RTL, the constraints and the sign-off
configuration are those of release 1.0.

How it came about
-----------------

==============  ===========================  ==================================================
Run             Commit                       What it gave
==============  ===========================  ==================================================
r11             3644c4b                      release 1.0; its final GDS fails the strict
                                             antenna check at one gate of ``g_bank[0]``
                                             (ratio 259.9; runs/release_1_0.rst)
r13             7b3fd90 (SRAM input          384 diodes placed (maximum move 27.1 um); the
                diodes)                      base flow's GDS passes the strict check (no gate
                                             flagged, 5 minutes on one thread); ECO pass 1
                                             routed -0.003 ns, and pass 2 crashed in
                                             OpenROAD (signal 11 in
                                             ``GlobalRouter::addDirtyNet`` under a pin swap of
                                             ``repair_timing``)
r13, ECO again  ff56c4f (no pin swaps in     on r13's base at 6 threads: pass 1 from -0.160 to
                the ECO)                     +0.048 ns routed with 16 cells, pass 2 nothing to
                                             change; the sign-off run on it passed every check
                                             but rebuilt (the committed views were release
                                             1.0's) and the strict check stopped with no
                                             report (KLayout took the relative report path
                                             from the GDS's folder; fixed in bb3427f and then
                                             passed on the same GDS)
r14             ff56c4f, fresh clone         ``make signoff``, stopped once its views were
                                             written; its final database equals that of the
                                             ECO rerun on r13 byte for byte, and its LEF,
                                             Liberty models and reports were committed as
                                             views/ in 3000844
r15             3000844, fresh clone         ``make signoff NUM_CORES=8``, no ``--record``
r15-release     3000844, r15's build         ``make release`` (``signoff run --release``)
==============  ===========================  ==================================================

Run r13 was a ``make signoff`` of 7b3fd90 in a fresh clone; its ECO stopped
the run. Run r12, a fresh ``make signoff`` of the release 1.0 design (first
of 81b5806, then of 0a409d0), was stopped both times before its ECO to free
the cores for the runs above; it gave no result.

Every run here used 8 threads (``NUM_CORES=8``) except the ECO rerun on r13,
which used 6 and still gave the same database as r14.

Runs r15 and r15-release
------------------------

Run r15 is ``make signoff NUM_CORES=8`` in a fresh clone of 3000844, its
``build`` a link to a new, empty folder under /var/cache, without
``--record``. It took 79 minutes: the flow to the ECO's final database (47
minutes), sign-off's extraction and the views, the whole sign-off run (about
20 minutes, most of it the DRC deck with the extra rules, 1,070 seconds) and
the project's own checks, the strict antenna check last (6 minutes). Run
r15-release, ``make release`` in the same clone on the same build with nothing
rebuilt in between, took 10 minutes.

* r15's final database is byte-equal to r14's, and its views (LEF, both
  Liberty models, stage-balance, fanout and insertion reports) are byte-equal
  to those committed under views/.
* ECO: pass 1 took setup at the slow corner from -0.160 ns (TNS -1.010 ns) to
  +0.090 ns repaired and +0.048 ns routed, with 16 cells added or resized and
  the wires of 19 nets redone, and 2 hold delay cells at single pins; pass 2
  found no limit missed and changed nothing.
* Sign-off: ``SIGNOFF PASS howrah_pci: 32 passed; not applicable: frozen,
  levels``, in r15 and again in r15-release, whose faults check planted and
  caught all ten faults (the three release-only ones included), whose rebuilt
  check found the committed LEF equal and no Liberty entry different, and
  whose record check matched all 16 figures of runs/signoff.csv (written by
  r10) within 2%.
* DRC: r15 ran 862 KLayout rules (main and extra), r15-release 590 (main
  only, as sign-off does at a release of over 10,000 cells); no marker in
  either. Density was not checked in either.
* Own checks in r15, all passing: stages (28 items; worst output cycle 2 at
  6.59 ns, slack +0.30 ns), fanout (14, 9 and 2 loads), latency (11 and 8
  cycles), scan shift (1,086, 1,087, 1,088 and 96 flops), four-state, clock
  skew (0.223 ns slow, 0.145 ns fast; SRAM clocks 0.742 to 0.768 ns ahead of
  the register mean at the slow corner), crossing holding registers,
  floorplan, constraints, and the strict antenna check (no gate flagged).

Figures
-------

==================================  ===========================================
Figure                              r15-release (equal in r15); release 1.0
==================================  ===========================================
setup, worst of modes and corners   +0.04782 ns (func, slow); 1.0: +0.030171
hold, worst of modes and corners    +0.055073 ns (func, fast); 1.0: +0.064427
shift mode setup, slow              +3.457 ns; 1.0: +3.384
clock arrival, clk_core mean        2.140 / 1.366 / 0.939 ns (slow, typical,
                                    fast); 1.0: 2.130 / 1.360 / 0.936
clock arrival, clk_fabric mean      0.520 / 0.331 / 0.220 ns; 1.0: the same
register skew, clk_core, slow       0.223 ns; 1.0: 0.214
port register skew, slow            0.105 ns (clk_core), 0.004 ns
                                    (clk_fabric); 1.0: 0.118 and 0.004
clock pin slew, typical             111.0 ps (at most 150)
SRAM read data load                 9.759 fF slow, 9.333 fF typical, 8.930 fF
                                    fast (at most 64); 1.0: 9.505 slow
power, workload, typical            53.14 mW (clock 19.32, registers 16.76,
                                    logic 10.28, SRAMs 6.78); 1.0: 53.10
static IR drop                      1.14 mV (0.095%) VDD, 1.18 mV (0.098%) VSS
logic cells                         33,261 (planned 62,000 by the locked limits,
                                    at most 93,000)
cell area                           635,419 um2; 1.0: 633,418
die                                 1947.36 x 986.58 um, 1,921,226 um2
wire length                         1,667,539 um, 252,996 vias, 0 router
                                    violations; 1.0: 1,666,382 um
antenna diodes                      507: 100 at the ports, 384 at the SRAM
                                    inputs, 23 from the router's repair
tile cycles at four lanes           28,174 (at most 29,600)
coverage                            100% lines, 99.55% branches
mutants                             93.3% (28 of 30), 80% control (16 of 20)
==================================  ===========================================

Hand-off views
--------------

The views are those that r15's ``make views`` wrote under ``build/views/``:
GDS, LEF, netlist, SPEF at the slow and fast corner, Liberty at the slow and
fast corner, the SDC of modes func and shift, and the stage-balance, fanout
and clock insertion reports. The committed copies under views/ were written by
r14 and are byte-equal to r15's. The layout picture doc/images/routed.png was
made from r15's final database by ``make picture``; the floorplan picture
stays r11's, since the placement step comes before the diodes.

What stays open
---------------

signoff/pending was empty in r15 and nothing failed. It now holds one project
row, ``lock_cells``, on the locked planned size (62,000 cells, twice the
requirements' figure); a release run with that row, tried on r11's build,
still passed. Listed in the README (Status):
crossing mutant 108 survives sign-off's mutant check and is caught by
check-cdc-hold; the stream input buffers sit up to 0.9 mm from their pins, so
some inputs load up to 243 fF; metal density is not checked and fill is left
to the chip; the release's DRC leaves out the kit's extra rules (they passed
in r15); glitch power and dynamic IR drop were not analysed; no scan capture
mode is constrained; the strict antenna check has no planted fault;
runs/signoff.csv is r10's.
