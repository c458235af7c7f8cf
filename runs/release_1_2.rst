Release 1.2
===========

Release 1.2 is commit df5675b, built by run r18 and judged at the release bars
by run r18-release, both from ``signoff`` version 1.6d. It differs from
release 1.1 (commit 3000844, runs/release_1_1.rst) at the block's boundary and
in its supply. Every port that reaches a cell has a fixed buffer of its own
beside its pin, each clock port's first tree buffer sits at its pin, and the
free sites of every row hold decap, placed before detailed routing. The RTL,
the outline, the lane count, the clock periods, the port budgets and the
constraints are those of release 1.1.

How it came about
-----------------

==============  ===========================  ==================================================
Run             Commit                       What it gave
==============  ===========================  ==================================================
r16-a           uncommitted                  global placement stopped with RSZ-3006: repair
                                             cannot split a net that has a dont-touch load,
                                             and the output buffers were dont-touch
r16-b           uncommitted                  detailed routing stopped before it began with
                                             DPL-0002: ``filler_placement`` with the decap
                                             cells alone cannot fill every gap exactly
r16             c0452a7                      the flow from global placement on, from r15's
                                             synthesis and floorplan, with the ECO, views
                                             and sign-off with ``--record``: every check
                                             passed but rebuilt (the views of release 1.1),
                                             every own check passed; its views and
                                             runs/signoff.csv were committed in c0452a7
r17             c0452a7, fresh clone         ``make signoff NUM_CORES=8``, no ``--record``:
                                             SIGNOFF PASS, 32 checks, every own check passed
                                             (58 minutes); final database byte-equal to r16's,
                                             views equal to views/
r17-release     c0452a7, r17's build         ``make release``: SIGNOFF FAIL, faults 10 of 11;
                                             the moved-buffer fault's command stopped at
                                             ``make final-parasitics``, which fails on the
                                             open net, since the command runs under
                                             ``bash -e``; the port check never ran
r17-release-2   df5675b config, r17's build  ``signoff run --release -j 6`` with the fault's
                                             command letting that failure through: SIGNOFF
                                             PASS, 32 checks, faults 11 of 11 (14 minutes)
r18             df5675b, fresh clone         ``make signoff NUM_CORES=8``, no ``--record``
r18-release     df5675b, r18's build         ``make release`` (``signoff run --release``)
==============  ===========================  ==================================================

runs/r16_port_buffers_decap.rst gives the causes and fixes of r16-a and r16-b
and the figures of r16. Every flow run here used 8 threads.

The failing fault line of r17-release::

  FAIL  faults       10 of 11 items passed, 107 s
          fail moved_port_buffer: the command exited with 2 and did not print 'FAIL  s_axis_tdata[13]: pin to buffer'

and the fault's own log::

  FAIL  parasitics   0 of 3 items passed, 33 s
          fail slow_1p08V_125C: 2 of 44638 loaded nets have no or partial parasitics (unrouted or open?): s_axis_tdata[13], port_buffer_s_axis_tdata_13_net
  make[1]: *** [Makefile:118: final-parasitics] Error 1

The fault had been tried by hand, with the two commands run one after the
other, not through sign-off's shell, which is why the exit on the first
failure was missed.

Runs r18 and r18-release
------------------------

Run r18 is ``make signoff NUM_CORES=8`` in a fresh clone of df5675b, its
``build`` a link to a new, empty folder under /var/cache, without
``--record``. It took 62 minutes and ended in SIGNOFF PASS with 32 checks
passing (frozen and levels not applicable), among them rebuilt (the LEF and
both Liberty models equal to views/), record (within 2% of runs/signoff.csv,
written by r16) and DRC with the kit's extra rules (836 seconds). Every own
check passed: stages, fanout, latency, scan shift, four-state, clock skew
(0.272 ns slow), crossing holding registers, port boundary (29.4 um, 9.4 fF,
14.1 fF at worst), floorplan, constraints, the strict antenna check (no gate
flagged) and the decap report (49,383 cells, 1.62 nF). Its final database
equals r16's and r17's byte for byte, and its views equal views/.

Run r18-release is ``make release`` on r18's build (9 minutes): SIGNOFF PASS
at the release bars, 32 checks, nothing open, and 11 of 11 faults caught, the
four release-only ones (slow compute clock, renamed rotation, resistive clock
via and the moved port buffer) included. runs/signoff_excerpt.txt is its
output.

CI (``bash .ci/run``) passed on df5675b in a fresh clone with an empty HOME in
4 minutes 7 seconds.

Before and after
----------------

Port figures are from the slow Liberty model of each release and from ``make
port-paths`` on each final database with sign-off's extraction (slow corner,
mode ``func``; hold at the fast corner). Release 1.2's figures are r16's, and
r17 and r18 rebuilt the same database and views.

===================================================  ========================  ========================
Figure                                               Release 1.1 (r15)         Release 1.2 (r16, r18)
===================================================  ========================  ========================
data, reset and control inputs over 50 fF (slow)     16                        0
largest data input load (slow)                       243.2 fF                  14.1 fF
``clk_core``, ``clk_fabric`` pin (slow)              171.1, 33.6 fF            20.8, 14.6 fF
largest output pin capacitance (slow)                163.3 fF                  4.7 fF
output transition against load (slow)                3.8 to 6.1 ns/pF          1.0 to 1.4 ns/pF
first cell on a port net, farthest from its pin      1,005.5 um                29.4 um
west inputs, worst setup                             +0.375 ns                 +0.695 ns
west inputs, worst hold (fast)                       +0.112 ns                 +0.093 ns
``s_axis_tready``, setup, hold (fast)                +2.712, +0.411 ns         +3.170, +0.309 ns
east outputs, worst setup, hold (fast)               +1.773, +0.228 ns         +2.145, +0.286 ns
north inputs, worst setup, hold (fast)               +7.970, +0.079 ns         +8.285, +0.101 ns
north outputs, worst setup, hold (fast)              +6.504, +0.158 ns         +6.465, +0.148 ns
setup, sign-off (slow, func)                         +0.048 ns                 +0.033 ns
hold, sign-off (fast)                                +0.055 ns                 +0.072 ns
power on the workload (typical)                      53.14 mW                  52.60 mW
static IR drop, worst rail                           0.098% (1.18 mV)          0.172% (2.07 mV)
decap                                                none                      49,383 cells, 1.62 nF
register skew, slow (check-clock-skew)               0.223 ns                  0.272 ns
slowest SRAM input slew (slow, limit 0.595 ns)       0.570 ns                  0.559 ns
worst fanout (limit 8)                               8                         8
===================================================  ========================  ========================

What stays open
---------------

The README lists what is open or not checked. Specific to this release: the
decap holds a quarter of the conservative need derived in the specification,
and dynamic drop is not analysed; the clock port's buffer added 49 ps of
register skew at the slow corner; the port stub bound of 10 fF holds with
0.6 fF to spare at ``ahb_hwdata[10]``.
