Release 1.0
===========

Release 1.0 is commit 3644c4b, built by run r11 and judged at the release bars
by run r11-release. Both ended in ``SIGNOFF PASS``, from ``signoff`` version
1.6d.

What was run
------------

============  ==================================================================
Run           What
============  ==================================================================
r11           ``make signoff NUM_CORES=8`` in a fresh clone of 3644c4b, its
              ``build`` a link to a new, empty folder under /var/cache, without
              ``--record``: synthesis to GDS, the ECO round (two passes), sign-off's
              extraction of the final database, the hand-off views, the whole
              sign-off run and the project's own checks. 58 minutes. Its flow and
              ECO figures are in runs/r10_make_signoff.rst (Run r11).
r11-release   ``signoff run -j 8 signoff/howrah_pci.toml --release --out
              build/signoff/release`` in the same clone and on the same build, with
              nothing rebuilt in between. 7 minutes. ``make release`` runs the same
              command.
============  ==================================================================

The record check of both runs compared their figures with runs/signoff.csv,
which run r10 (commit e53b3d9) wrote. All 16 recorded figures matched, each
equal to the digits recorded.

Verdicts
--------

The last lines of r11-release, as printed::

    PASS  goals        3 of 3 items passed, 0 s
    PASS  faults       10 of 10 items passed, 103 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS howrah_pci: 32 passed; not applicable: frozen, levels

and of r11's sign-off run::

    SIGNOFF PASS howrah_pci: 32 passed; not applicable: frozen, levels

Frozen is not applicable because the configuration freezes nothing, and levels
because the block has no hardened block inside it.

The two runs read the same build, and every item of every check gave the same
text except for these, read from both report.json files:

============  =================================================================
Check         Difference
============  =================================================================
drc           r11 ran 862 KLayout rules, the kit's main and extra rules;
              r11-release ran the 590 main rules, since sign-off leaves out the
              extra rules at a release of over 10,000 cells. Both found no marker.
faults        r11 planted 7 faults and noted that 3 are planted only at a
              release; r11-release planted all 10 and caught each.
coverage,     the same figures; only the report paths differ.
mutants
============  =================================================================

Faults of r11-release
---------------------

=============================  =======================================================
Fault                          What the check printed
=============================  =======================================================
merged_direction_copies        ``FAIL  dir:`` (check-fanout)
mirrored_sram                  ``FAIL  g_bank[2].u_sample_bank.u_macro on the north
                               edge`` (check-floorplan)
irq_without_reset              ``FAIL  irq unknown`` (check-four-state)
pixel_outputs_unconstrained    ``FAIL func.sdc: Warning: There are 34 unconstrained
                               endpoints`` (check-constraints)
late_lane_sums                 ``FAIL  sample path`` (check-latency)
tied_scan_enable               ``bits wrong at scan_out`` (check-scan-shift)
renamed_rotation               ``FAIL  sample rotation: no register matches``
                               (check-stages), release only
slow_compute_clock             ``FAIL  output cycle 8`` (check-stages), release only
cdc_hold_load                  ``control holding register changed``
                               (check-cdc-hold)
resistive_clock_via            ``FAIL  slow clk_core`` (check-clock-skew), release
                               only
=============================  =======================================================

Figures
-------

==================================  ===========================================
Figure                              r11-release (equal in r11)
==================================  ===========================================
setup, worst of modes and corners   +0.030171 ns (func, slow)
hold, worst of modes and corners    +0.064427 ns (shift, fast; func fast
                                    +0.064433 ns)
shift mode setup, slow              +3.384 ns
clock arrival, clk_core mean        2.130 / 1.360 / 0.936 ns (slow, typical,
                                    fast)
clock arrival, clk_fabric mean      0.520 / 0.331 / 0.220 ns
register skew, clk_core, slow       0.214 ns
port register skew, slow            0.118 ns (clk_core), 0.004 ns (clk_fabric)
clock pin slew, typical             111.0 ps (at most 150)
SRAM read data load                 9.505 fF slow, 9.106 fF typical, 8.731 fF
                                    fast (at most 64)
power, workload, typical            53.10 mW (clock 19.30, registers 16.75,
                                    logic 10.27, SRAMs 6.78)
static IR drop                      1.16 mV (0.097%) VDD, 1.17 mV (0.098%) VSS
logic cells                         33,261 (planned 62,000 by the locked limits,
                                    at most 93,000)
cell area                           633,418 um2, utilisation 60.0% in sign-off's
                                    count
die                                 1947.36 x 986.58 um, 1,921,226 um2
wire length                         1,666,382 um, 252,211 vias, 0 router
                                    violations
tile cycles at four lanes           28,174 (at most 29,600)
coverage                            100% lines, 99.55% branches
mutants                             93.3% (28 of 30), 80% control (16 of 20)
==================================  ===========================================

Own checks of r11
-----------------

All passed inside r11's ``make signoff``: stages (28 items: the parasitics, 12
register groups and 15 stages; worst output cycle 2 at 6.84 ns, slack +0.03
ns), fanout (14, 9 and 2 loads), latency, scan shift
(chains of 1,086, 1,087, 1,088 and 96 flops), four-state, clock skew (0.214
ns slow, 0.134 ns fast; SRAM clocks 0.747 to 0.795 ns ahead at the slow
corner), crossing holding registers, floorplan and constraints.

Hand-off views
--------------

The views are those that r11's ``make views`` wrote under ``build/views/``:
GDS, LEF, netlist, SPEF at the slow and fast corner, Liberty at the slow and
fast corner, the SDC of modes func and shift, and the stage-balance and fanout
reports. r11-release's rebuilt check found the committed LEF and Liberty equal
to them. The committed LEF is r11's (byte for byte the same as r10's); the
Liberty models and the two reports under views/ were then copied from r11's
build, so that the committed views are the release's. The layout picture
doc/images/routed.png and the floorplan picture doc/images/floorplan.png were
made from r11's final and placed databases by ``make picture`` and ``make
floorplan-picture``.

The clock insertion report views/howrah_pci_insertion.rpt is not a view of
the release commit: ``scripts/clock_insertion.tcl`` was added to ``make
views`` afterwards and run on r11's build, one corner a session. It gives the
same insertion delays as the readings on r10 that the integration notes held
before, and its figures with the SDC's clock driver equal sign-off's clock
arrivals and check-clock-skew's on r11.

What stays open
---------------

signoff/pending is empty and nothing failed. Listed in the README (Status):
crossing mutant 108 survives sign-off's mutant check and is caught by
check-cdc-hold; metal density is not checked and fill is left to the chip; the
release's DRC leaves out the kit's extra rules (they passed in r11); glitch
power and dynamic IR drop were not analysed; no scan capture mode is
constrained; runs/signoff.csv is r10's; some integration figures were read on
r10's database.

Found after the release
-----------------------

A stricter copy of the kit's antenna deck, in which a net counts as protected
on a layer only where diffusion joins it by that layer, was run afterwards on
r11's final GDS (``scripts/antenna_strict.py``, now ``make
check-antenna-strict``; 283 seconds on three threads). It flags one gate inside
``g_bank[0]``, two gate polygons at x = 223.86 to 223.99 um, y = 84.4 to 87.0
um, under the address pins, with a cumulative ratio of 259.9 from Metal3 up,
against the deck's 200 and the 220 that may stand. The ratio does not grow
above Metal3, so the net's driver joins it only on Metal4. Of the nets into the
six SRAM pins within 1.5 um of that gate in x (read from r11's DEF), only those
of ``A_ADDR[4]`` and ``A_ADDR[5]`` use Metal4, so the gate is taken to be one of
those two address inputs.
Sign-off's antenna check and the kit's own deck pass the same GDS. Release 1.0
therefore carries this antenna weakness; the flow now places a diode in front
of every SRAM input driven by logic (``flow/sram_input_diodes.tcl``).

