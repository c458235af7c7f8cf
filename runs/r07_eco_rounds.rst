ECO rounds on sign-off's parasitics
===================================

Run r07 built the RTL of 7201f75 (constant registers taken out) with the flow
of r06 plus the fixes listed at the end of the r06 record, 8 threads. Its ECO
read sign-off's own SPEF of the database it repaired. We then ran a second
round on the first round's result, and tried two ways of keeping more of the
routing.

Flow figures
------------

==============================  =============================================
Step                            Result (flow SDC, flow estimates)
==============================  =============================================
clock tree                      clk_core skew 0.180 ns slow, 0.174 ns fast;
                                setup +0.14 ns, hold +0.07 ns after repair;
                                271 chain buffers removed
global route, after repair      setup -0.55 ns, 468 chain buffers removed
final report                    setup +0.04 ns, TNS 0, 21 hold misses
==============================  =============================================

Global route read worse than r06 (-0.29 ns), because the chain removal ran on
placement estimates and the repair that followed it saw no miss. The route
repair now routes again before that repair. The final report was still better
than r06's (-0.31 ns).

ECO rounds
----------

Each round reads the slow and fast SPEF of the sign-off ``parasitics`` check
on its input, so its starting slack equals sign-off's. The figures are from
``6_0_eco.rpt`` and from sign-off on each round's result.

=======  ====================  ====================  ======================
Round    Before repair         After repair          Sign-off after routing
=======  ====================  ====================  ======================
1        -0.355 ns, hold       +0.075 ns, hold       -0.283 ns (2
         -0.086 ns             +0.026 ns             endpoints)
2        -0.283 ns             +0.053 ns             -0.090 ns (10
                                                     endpoints)
=======  ====================  ====================  ======================

The repair itself reaches sign-off's slack, but the full global and detailed
route that follows moves untouched nets, and with them up to 0.36 ns of setup
on the output stage nets round the accumulator pair. SRAM read data rose from
73 fF to 91 fF on ``u_acc_phase`` pin ``A_DOUT[24]`` in round 2 (64 fF
allowed). The sign-off run on round 1 passed 25 checks, ``rtl`` among them,
and failed only on the two stale pending rows (``ir``, ``clocks``), the
missing record row, setup and SRAM read data capacitance.

Two ways of keeping the routing failed in the repair itself::

    global_route -start_incremental before the repair:
    [ERROR RSZ-0074] Failed to build tree from global routes for pin
      'u_output_stage/place11613/X' ... found route to 7 pins, expected 8

    SRAM read buffers inserted by odb after the global-route estimate:
    [ERROR EST-0104] inconsistent parasitics state

So the ECO keeps its full re-route, runs three rounds, and repairs with a setup
margin of 0.15 ns and a capacitance margin of 30% to cover the re-route.

Also seen on this run
---------------------

* check-four-state stopped at elaboration: Icarus refuses ``offset_row``
  driven by both continuous and procedural assignments on different bits.
  Commit 0da4b30 gives each varying bit a register of its own.
* The own checks of this ``make signoff-run`` read the base database, because
  the final stage had been renamed while it ran. They are not counted here.
