Runs r19 to r23: clock power
============================

The breakdown of release 1.2's final database (``make power-breakdown`` on
r18, runs/power_breakdown_r18.txt) put 18.68 of the block's 52.60 mW in the
clock network. The tree builder's 913 ``sg13g2_buf_16`` buffers took 13.87 mW,
10.22 mW of it their own internal power, and the 472 ``sg13g2_buf_4`` trim
buffers 2.79 mW. Their input pins alone switch 20.3 pF a cycle, more than the
18.1 pF of clock wire and twice the 10.0 pF of register clock pins. The tree
was the stock builder with a buffer every 100 um and no buffer list, which
let it pick ``sg13g2_buf_16`` for every level.

Tree trials at the tree's stage
-------------------------------

Each trial ran the tree step (``do-cts`` with ``flow/cts.tcl``) on release
1.2's placement (r18's ``3_place.odb``) at 4 threads. The clock network's
power is an estimate: the placement's wire estimate at the typical corner
with r18's workload activity, carried down each new clock net from the
cell that drives it. On r18's own tree that estimate read 18.20 mW against
sign-off's 18.68 mW, so the trials compare among themselves and not with
sign-off. Trims, insertion and skew are those of ``4_clock_arrival.rpt`` (slow
corner, before routing).

=====  ==================================================  ======  ======  =================  ======  ======
Trial  Settings against release 1.2's                      Trims   Split   Insertion slow     Skew    Clock
       (``sg13g2_buf_16`` everywhere, a buffer every                       (min, mean, max)   slow    network
       100 um, ``sg13g2_buf_4`` trim)                                                                 (mW)
=====  ==================================================  ======  ======  =================  ======  ======
r18    release 1.2 (its own tree stage, same estimate)     472     2       2.015, 2.121,      0.192   18.20
                                                                           2.207
c1     buffers 2, 4 and 8 offered, no buffer spacing       215     22      1.782, 1.851,      0.181   10.69
                                                                           1.963
c2     root 8, leaves 2, levels balanced                   417     22      1.998, 2.059,      0.181   9.58
                                                                           2.178
c3     as c2, leaves 4, a buffer every 400 um              243     26      1.914, 1.971,      0.181   9.65
                                                                           2.096
c4     as c3, tree 4, trim 2                               279     26      1.968, 2.052,      0.182   9.18
                                                                           2.151
c5     root 8, tree 4, leaves 2, trim 2, no spacing        286     22      2.037, 2.111,      0.181   8.10
                                                                           2.218
c6     as c5, a buffer every 800 um                        601     30      2.141, 2.262,      0.243   9.52
                                                                           2.384
c7     as c5 with root 4, cluster diameter 100 um,         1,082   22      2.501, 2.659,      0.284   8.99
       split 4                                                             2.785
c8     as c5, cluster diameter 100 um, split 4             1,294   22      2.152, 2.335,      0.312   10.11
                                                                           2.464
c10    as c5, clock gates trimmed as a whole, split 4      382     22      2.132, 2.197,      0.182   8.12
                                                                           2.314
c12    as c5, clock gates trimmed as a whole               175     22      2.038, 2.115,      0.183   7.63
                                                                           2.221
c13    as c12, skew target 0.22 ns                         62      22      1.999, 2.095,      0.220   7.21
                                                                           2.218
=====  ==================================================  ======  ======  =================  ======  ======

A buffer list alone (c1) gave the fastest tree but chose ``sg13g2_buf_8`` for
every level. Small leaves with a ``sg13g2_buf_4`` tree (c5) halved the power
again. A wider cluster (c7, c8) put up to eight registers on 100 um of leaf
wire and the trim ran to more than a thousand buffers. Balancing the levels
had no effect on this placement (c8 and c9 gave the same database). Most of
the trim buffers of c5 sat below whole clock gates whose registers all arrived
early, so ``flow/cts.tcl`` now delays such a gate as a whole first (c12: 4
gates delayed, 175 leaves instead of 286). A looser target (c13) would save
another 110 trims but leave 0.22 ns before routing, which routed to more than
0.3 ns on r06.

Full runs
---------

Every full run used 8 threads except r23 (6 threads). The gated RTL (commit
e65862c) placed differently from release 1.2, and the tree settings of c12
met a new placement in r19.

==========  ========  =============================================================
Run         Commit    What it gave
==========  ========  =============================================================
r19         b22a490   ``make signoff --record``, stopped at the tree: the leaf trim
                      ran away, each pass moving the latest register (2.314, 2.364,
                      2.403, 2.544 ns) with 1,234 ``sg13g2_buf_2`` trims and
                      0.256 ns left
r20         36890e1   ``make signoff --record`` to the end: the trim no longer
                      passes the latest register, with ``sg13g2_buf_4`` (166
                      trims, 0.192 ns at the tree); SIGNOFF FAIL on rebuilt
                      alone (the views of release 1.2), 40.39 mW, clock network
                      7.88 mW, setup +0.222 ns, hold +0.052 ns; own checks failed
                      on register skew (0.463 ns, sign-off's clock_skew_ns the
                      same) and on one port stub (11.1 fF at
                      ``s_axis_tdata[51]``, against 10)
r21         214fb5a   ECO hold margin 0.08 ns; stopped in the base flow once r20's
                      skew was read, since its tree was r20's
r22         a9fb5ab   ``sg13g2_buf_8`` tree buffers; stopped after the base flow:
                      0.204 ns at the tree, 0.315 ns routed (check-clock-skew on
                      sign-off's extraction of the base)
r23         8ba211c   as r22 with the clock nets routed on Metal4 and Metal5 only,
                      at 6 threads (side branch, not merged); stopped after the
                      base flow: 0.338 ns routed
r24         89032d2   r22's base flow, then the ECO with the skew trim and the rest
                      of ``make signoff`` with ``--record``
==========  ========  =============================================================

The runaway of r19::

  Skew trim pass 0: latest 2.314 ns, 155 leaves delayed
  Skew trim pass 1: latest 2.364 ns, 321 leaves delayed
  Skew trim pass 2: latest 2.403 ns, 166 leaves delayed
  Skew trim pass 3: latest 2.544 ns, 592 leaves delayed

On the same placement, the guarded trim with ``sg13g2_buf_2`` still ran
away (642 trims, 0.335 ns), since its delay at eight registers spreads wider
than the measured mean, and with ``sg13g2_buf_4`` it settled after two passes.

The latest registers of r20 sat on a ``sg13g2_buf_4`` tree net of 171 fF,
routed at 284 ps of slew::

  8    0.171    0.284    0.347    1.660 ^ clkbuf_2_2_0_port_buffer_clk_core_net_regs/X (sg13g2_buf_4)
  5    0.047    0.105    0.324    1.984 ^ clkbuf_5_23_0_port_buffer_clk_core_net_regs/X (sg13g2_buf_4)
  8    0.039    0.136    0.230    2.213 ^ clkbuf_leaf_128_port_buffer_clk_core_net_regs/X (sg13g2_buf_2)

and sign-off's typical clock-pin slew was 146.8 ps against 150. With
``sg13g2_buf_8`` in the tree (r22) the routed spread fell to 0.315 ns, and
routing the clock nets on Metal4 and Metal5 only, where they are estimated,
did not help (r23, 0.338 ns). The ECO therefore trims on the extracted
wires. On r22's base it trimmed 44 leaves in its first pass, and its second
pass read the result::

  ECO pass 1: register skew 0.315 ns at slow, 44 leaves to trim
  ECO pass 2: register skew 0.265 ns at slow, 0 leaves to trim

Run r24 reused r22's base flow, since commit 89032d2 changes only the ECO
and its settings, and so builds the same base. The clean run of the release
builds everything.

Run r24
-------

r24 ran ``make eco``, ``make final-parasitics``, ``make views`` and ``make
signoff-run SIGNOFF_ARGS=--record`` at 8 threads in a fresh clone of 89032d2,
with r22's base flow copied into its build folder. The ECO's report::

  pass 1 start    slow  setup   -0.594 ns  tns    -0.921 ns  hold    0.156 ns
  pass 1 start    fast  setup    2.727 ns  tns     0.000 ns  hold    0.020 ns
  pass 1: 79 cells added or resized, wires removed from 87 nets
  pass 1 routed   slow  setup    0.085 ns  tns     0.000 ns  hold    0.236 ns
  pass 1 routed   fast  setup    2.726 ns  tns     0.000 ns  hold    0.079 ns
  pass 2: 0 cells added or resized, wires removed from 0 nets

Sign-off passed every check but rebuilt, which compared the new views with
release 1.2's, and every own check passed, the power breakdown included::

  SIGNOFF FAIL howrah_pci (not signed off): 30 passed; failed: rebuilt; not applicable: frozen, levels, record
  pass  slow clk_core: 3261 registers, insertion 2.077 / 2.169 / 2.342 ns (min / mean / max), skew 0.265 ns (at most 0.300)
  pass  fast clk_core: 3261 registers, insertion 0.841 / 0.898 / 0.979 ns (min / mean / max), skew 0.137 ns (at most 0.300)
  clock network                                   8.6367 mW against sign-off's clock_power_mw of 8.6367 mW
  all instances                                  41.1017 mW against sign-off's power_mw of 41.1017 mW

==================================  ============  ============  ============
Figure                              r18           r20           r24
==================================  ============  ============  ============
Power (mW)                          52.60         40.39         41.10
Clock network (mW)                  18.68         7.88          8.64
Registers (mW)                      16.74         15.63         15.64
Register skew, slow (ns)            0.272         0.463         0.265
Clock-pin slew, typical (ps)        96.5          146.8         139.9
Setup (ns)                          +0.033        +0.222        +0.085
Hold (ns)                           +0.072        +0.052        +0.079
Static IR, VDD (mV)                 2.07          2.22          2.23
==================================  ============  ============  ============

The stronger tree costs 0.76 mW against r20 and holds the skew. Not checked
here: whether the tree builder could reach 0.3 ns routed without the ECO's
trim at some other cluster size, since each such trial needs a routed block.

Runs r25 to r27
---------------

Run r25, ``make signoff NUM_CORES=8`` in a fresh clone of 2e7a395 (the commit
with r24's views), built a base byte-equal to r22's and r24's, and its ECO
reported the same figures as r24's, pass for pass. Its final database still
differed, and sign-off's rebuilt check failed on the Liberty models::

  FAIL  rebuilt      1 of 3 items passed, 0 s
          fail views/howrah_pci_slow.lib: 5 entries differ from build/views/howrah_pci_slow.lib: howrah_pci/s_axis_tuser/timing/rise_constraint/values (1.00369 against 1.01694), howrah_pci/bus/scan_in[2]/timing/rise_constraint/values (0.22491 against 0.21833), ...

Sign-off's extraction of the base differed only in its date line, so the
ECO itself had taken a different path. Its first pass put 18 hold delay cells
at single pins (none on r16 to r18), in the order of ``lsort`` on the
timer's pin objects, whose names are memory addresses. The order of insertion
then moved the legalisation and the routes of the changed nets. Commit ef568ff
takes the pins, and the skew trims, in the order of their names. r25 was
stopped once the rebuilt check had failed; the checks that it had run by then
all passed.

Run r26 repeated the ECO and the views of ef568ff on r25's base, and run r27
is ``make signoff NUM_CORES=8 SIGNOFF_ARGS=--record`` in a fresh clone of
ef568ff.
