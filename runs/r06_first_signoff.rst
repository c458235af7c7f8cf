First whole sign-off run
========================

Run r06 took the three-lane RTL of 125cada through every stage with the flow of
commit f6495f7 (8 threads), including the ECO stage, and then ran the whole
sign-off and the project's own checks on the ECO's final database.

Flow changes ahead of the run
-----------------------------

* Repair margins from the r05 gap between the flow and sign-off: setup 0.3 ns,
  hold 0.08 ns, slew and capacitance 20%.
* After every timing repair, chains of three or more ``rebuffer`` cells are
  removed and setup is repaired again without buffering. After the tree the
  worst chain held 26 buffers in series on a side path of lane 1, about 3 ns
  of pure delay::

      Repair buffers in chains of 3 or more: 129
      [INFO RSZ-0026] Removed 129 buffers.

* The tree script splits clock nets with more than eight loads (the
  ``clk_fabric`` root) and trims early leaves to a spread of 0.22 ns.
* The shift-mode SDC takes the stream and bus port budgets from the mean clock
  arrival, as the functional one does. The r05 shift hold miss of -1.755 ns came
  from an ideal-clock budget against propagated registers.

Flow figures
------------

All figures here are the flow's own, with the flow SDC.

==============================  =============================================
Step                            Result
==============================  =============================================
clock tree                      clk_core skew 0.230 ns slow, 0.258 ns fast;
                                setup +0.28 ns and hold +0.08 ns after repair
global route, before repair     setup -0.64 ns, TNS -132.7 ns
global route, after repair      setup -0.29 ns (229 chain buffers removed),
                                no overflow
detailed route                  0 violations in 6.5 minutes
final report                    setup -0.31 ns, TNS -2.26 ns, hold -0.135 ns
ECO                             setup -0.14 ns, TNS -0.88 ns, no hold, slew,
                                capacitance or fanout miss; routed again with
                                0 violations
==============================  =============================================

Sign-off
--------

The whole run (``make signoff-run``) gave::

    SIGNOFF FAIL howrah_pci (not signed off): 24 passed; failed: rtl, ir, record;
    open: slack, clocks, electrical

DRC, LVS, gate-level simulation, equivalence, power (51.16 mW on the workload),
IR drop (0.14%, 1.68 mV), antennas, routing and every other check passed.
``ir`` failed only because its pending row no longer had anything under it, and
``record`` because runs/signoff.csv had no row yet.

=================  ==========================================================
Check              Miss
=================  ==========================================================
slack              setup -0.494 ns at the slow corner, 14 endpoints, from
                   ``g_magnitude[0].sum_i`` to the first magnitude step
electrical         slew 2.585 ns on three output stage pins (2.507 allowed)
clocks             one clock pin at 151.55 ps at the typical corner (150)
rtl                109 registers' next states differ from the RTL
=================  ==========================================================

The setup miss lies on nets of the output stage that run from the
accumulator channel round ``u_acc_coherent`` to the first magnitude step
north of it. One ``o21ai_1`` drove 0.16 pF with a 2.32 ns slew. The ECO
repaired against the flow's nominal extraction and could not buffer those nets
(``RSZ-0075 makeBufferedNet failed``), so sign-off's maximum RC left the miss.

The ``rtl`` miss comes from 28 registers of the RTL that hold constants: bits
of the first rotation state of each lane, which rotates a fixed vector, and the
top bits of the Booth offset row. Synthesis replaces them by their constants
(a ``keep`` attribute did not stop it), so the proof finds no partner and the
next rotation state differs. A ``[[retimed]]`` entry does not serve, because
random cycles never move the lanes::

    error run: nothing behind [[retimed]] changed in the random cycles

The clock slew is on ``u_stream_in.tlast_errors[0]``, whose trim buffer stood
at its leaf driver 300 um away.

The own checks: check-floorplan and check-scan-shift stopped at the first
chain element, a hold delay cell that the ECO put on each ``scan_in``, which
their chain trace did not follow. check-clock-skew gave 0.303 ns at the slow
corner (0.3 allowed). Stages, fanout, latency, four-state and constraints
passed.

Experiments judged at global route
----------------------------------

Each started from the r06 synthesis and was stopped once it had answered.

=====================================  =======================================
Change                                 Result
=====================================  =======================================
skew target 0.12 ns                    setup -0.66 ns, TNS -151 ns before
                                       repair; no gain, 0.165 ns skew
accumulator channel 320 um             -0.64 ns before repair; the chain
                                       removal then stopped global routing
                                       (``GRT-0267`` disconnected segments)
accumulator pins facing outward,       -0.44 ns after repair against -0.29 ns;
channel 40 um                          worse
=====================================  =======================================

Fixes that followed
-------------------

* The ECO now reads sign-off's own SPEF of the base database for both corners
  and global-routes first, so that the resizer can buffer. Tried in a scratch
  session on the r06 ECO database, it took setup from -0.494 ns (equal to
  sign-off) to +0.14 ns with 2 buffers and 4 resized cells.
* The first rotation state and the offset row register only their varying
  bits; the constant bits are constants in the RTL. The bench passes on it.
* The trim buffer goes to the middle of its registers, and the skew target is
  0.18 ns.
* The chain traces of check-floorplan and check-scan-shift follow hold delay
  cells.
* At global route the chain removal switches to placement estimates first.
