First make signoff from a clean build
=====================================

Run r08 is ``make signoff NUM_CORES=8 SIGNOFF_ARGS=--record`` on commit
06b35b7: a clean build from synthesis to GDS with three ECO rounds, the whole
sign-off run on the last round's database and the project's own checks. It
took about 80 minutes on this machine, 15 of them in sign-off's DRC.

Flow and ECO
------------

==============================  =============================================
Step                            Result
==============================  =============================================
clock tree                      setup +0.13 ns, hold +0.07 ns (flow);
                                158 chain buffers removed
global route, after repair      setup -0.39 ns (flow); 636 chain buffers
                                removed; no overflow
final report                    setup +0.14 ns, TNS 0 (flow, nominal RC)
==============================  =============================================

Each ECO round starts from sign-off's parasitics of its input, so its "before"
figures are sign-off's slack at the slow corner.

=======  =============================  =============================
Round    Before repair                  After repair
=======  =============================  =============================
1        setup -0.217 ns, hold -0.062   setup -0.102 ns, hold +0.064
2        setup +0.094 ns, hold -0.020   setup +0.003 ns, hold +0.058
3        setup -0.036 ns, hold -0.014   setup -0.074 ns, hold +0.065
=======  =============================  =============================

After round 2's re-route, setup was met and one hold endpoint missed by 20 ps.
Round 3 fixed hold at the price of setup, and its own re-route then landed on
the result below. The re-route moves untouched wires each round, so the rounds
walk round zero rather than converge.

Sign-off
--------

::

    SIGNOFF OPEN howrah_pci (not signed off): 27 passed; open: slack, electrical;
    not applicable: frozen, rebuilt, levels, faults, record

=================  ==========================================================
Check              Result
=================  ==========================================================
setup              +0.056 ns at the slow corner (func), met in every mode
                   and corner
hold               -0.0196 ns at the slow corner in func and shift, one
                   endpoint: ``u_stream_in.write_data[26]`` into
                   ``g_bank[0]`` ``A_DIN[26]``
electrical         ``u_acc_phase`` ``A_DOUT[13]`` 75.45 fF and ``A_DOUT[28]``
                   71 fF at the slow corner (64 allowed)
drc, lvs           pass (DRC 887 s)
rtl, equiv,        pass
gatesim
power, ir          52.02 mW on the workload; IR drop 0.11% (1.32 mV)
coverage           100% of lines, 99.55% of branches
mutants            93.3% of all mutants, 80% of control mutants
=================  ==========================================================

``record`` wrote 16 figures to runs/signoff.csv, so it compared nothing on
this run.

Own checks
----------

All passed but check-stages, which found the 31 offset row registers of
0da4b30 under their new names outside its stage table. With the table updated
it passed on the same database (every stage at least 5.9 ns, the tightest
sample cycle 8 at 6.59 ns with 0.18 ns slack; flow's nominal SPEF). Clock skew
0.277 ns slow and 0.158 ns fast (300 allowed), SRAM clocks 0.49 to 0.69 ns
ahead of the register mean at the slow corner, latency 11 and 8 cycles, scan
chains of 1086, 1087, 1088 and 96 flops shifted through, four-state clean.

What is open
------------

The hold miss and the two SRAM read data pins are in signoff/pending. Both
come from the ECO's full re-route. An ECO that keeps the wires of untouched
nets would close them; the two ways tried on r07 stopped in the repair
(RSZ-0074, EST-0104).

A fourth round on r08's result, started from sign-off's slack (+0.056 ns
setup, -0.020 ns hold), stopped in its repair::

    [ERROR RSZ-0074] Failed to build tree from global routes for pin
      'u_output_stage/_4242_/Y' and net 'u_output_stage/_0407_' ...

So the ECO's repair on global-route estimates can fail on a routed database,
not only with the incremental router. The flow keeps three rounds, and this
weakness stays open with the two misses above.
