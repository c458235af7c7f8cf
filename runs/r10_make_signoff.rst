Clean make signoff with the correlated flow
===========================================

Run r10 is ``make signoff NUM_CORES=8 SIGNOFF_ARGS=--record`` in a fresh clone
of commit e53b3d9 with an empty build folder: synthesis to GDS, one ECO round
in two passes, sign-off's extraction and the hand-off views, the whole sign-off
run and the project's own checks. It took 55 minutes. It wrote
runs/signoff.csv.

Flow and ECO
------------

==============================  ==============================================
Step                            Result (slow corner)
==============================  ==============================================
placement                       320 SRAM read data buffers
clock tree, after repair        setup -0.05 ns, hold +0.08 ns (estimate);
                                666 chain buffers removed
global route, after repair      setup -0.75 ns, hold +0.04 ns (estimate);
                                515 chain buffers removed; 16 SRAM input hold
                                cells; 100 input port diodes
final report, sign-off RC       setup -0.268 ns, TNS -2.055 ns, hold +0.146 ns
ECO pass 1                      20 cells added or resized, 45 nets rerouted;
                                +0.075 ns repaired, +0.030 ns routed
ECO pass 2                      no limit missed, nothing changed
==============================  ==============================================

The SRAM clocks led the registers' mean by 0.747 to 0.795 ns at the slow
corner (check-clock-skew on sign-off's extraction), against 0.49 to 0.69 ns
on r08.

Sign-off
--------

``SIGNOFF FAIL``, 25 checks passing::

    PASS  slack        42 of 42 items passed
    PASS  electrical   19 of 19 items passed
    FAIL  grid         6 of 7 items passed
    ERROR ir           0 of 1 items passed
    FAIL  routing      5 of 9 items passed
    FAIL  drc          3 of 7 items passed
    FAIL  rebuilt      0 of 3 items passed
    ERROR faults       5 of 7 items passed

Setup +0.030 ns and hold +0.064 ns (fast corner) in every mode, the worst SRAM
read data load 9.5 fF at the slow corner and 9.1 fF at typical (``g_bank[0]``
``A_DOUT[0]``, limit 64 fF), power 53.10 mW. Lint, bench, coverage (100% and
99.55%), mutants (96.7% and 80%), gate-level bench, equivalence, rtl, LVS,
antenna, clocks, sdc, constraints, exceptions and goals passed.

Each miss, with its cause:

* grid, ir and check-floorplan: ``640 supply pins are on no net of their
  kind``, those of the 320 SRAM read buffers. ``global_connect`` leaves
  dont-touch cells out, and the buffers were held before it ran. They are now
  held only after it (3644c4b).
* routing and drc: 8,537 Metal2 minimum-area errors in the router's rule
  check and 33,815 (M2.d) in the kit's deck, with 3,149 on Metal3 and 1,625 on
  Metal4. ``extract_parasitics`` drops the detailed router's patch wires from
  the session, and the ECO wrote its database after extracting. The ECO now
  writes first, extracts after, and each later pass reads the extraction of
  the pass before it (3644c4b). The one M2.a width error at (221.71, 842.35)
  sits at the same kind of spot and was not traced further.
* faults: two fault builds named the database of the former third ECO
  round; they now name the ECO's.
* rebuilt: the committed LEF and Liberty were r08's. r10's LEF equals r08's
  except the header; its Liberty models differ in 741 and 702 entries, since
  the block's port paths changed. The committed views are now r10's.

Own checks
----------

All passed but check-floorplan, which found the same 640 supply pins: stage
floor (28 items, output cycles at 6.05 to 6.22 ns), fanout, latency, scan
shift through 1086, 1087, 1088 and 96 flops, four-state, clock skew (0.214 ns
slow, 0.134 ns fast) and the crossing holding registers (nine runs).

Not run
-------

The release bars (``--release``) and the three faults planted only at a
release were not run on r10.

Run r11
-------

Run r11 is ``make signoff NUM_CORES=8`` (no ``--record``) in a fresh clone of
commit 3644c4b, which holds the fixes above, r10's views and r10's
runs/signoff.csv. It took 58 minutes and ended ``SIGNOFF PASS howrah_pci: 32
passed; not applicable: frozen, levels``, with setup +0.030 ns, hold +0.064 ns,
IR 0.098% (1.17 mV), power 53.10 mW, rebuilt, record and the faults check
passing, and every own check passing. The release bars were then run on its
build as run r11-release, which also passed; its record is
runs/release_1_0.rst.
