Three lanes to the routed database
==================================

With ``LANES`` set to 3 (see the cell count record), we sized the core again
for 54% and ran the whole flow (r05, commit 125cada, 8 threads).

==============================  =====================================
Step                            Result
==============================  =====================================
floorplan                       53.97% after replacing 3,357 flops,
                                core 1927.20 x 963.90 um
detailed placement              setup -0.23 ns WNS, -12.59 ns TNS
clock tree                      clk_core skew 0.365 ns slow, 0.304 ns
                                fast (flow report)
after the tree's repair         setup +0.01 ns, hold +0.03 ns
global route                    no overflow (21.8% of the resources),
                                setup -0.34 ns after repair
detailed route                  0 violations
final report                    setup -0.10 ns WNS and TNS, hold
                                -0.08 ns, 58% utilization
==============================  =====================================

All figures above are the flow's own, with the flow SDC and the flow's
extraction. The sign-off figures come from the sign-off run, whose excerpt is
in ``runs/signoff_excerpt.txt``.

The project's checks on this run:

* check-stages on the placed database: all 16 stages pass. The tightest are
  sample cycle 8 (6.92 ns, slack -0.01 ns) and sample cycle 2 (6.84 ns).
* check-fanout: the worst direction copy drives 14 loads, the worst select
  copy 9, and ``table_stall`` 2.
* check-clock-skew on the tree: clk_core skew 0.397 ns at the slow corner
  (fails the 300 ps limit) and 0.174 ns fast. The SRAM clock pins arrive 0.44
  to 0.71 ns ahead of the register mean at the slow corner, as planned, and
  0.20 to 0.32 ns ahead at the fast corner.

The ECO stage (``make eco``) read the routed database and started a new detailed
route, which reported 194,491 violations at its first iteration::

    [INFO DRT-0199]   Number of violations = 194491.
    Short                0   6152  72185      2   5621      2   7570

The re-route had lost the existing wiring rather than patching it, so we
stopped it. Sign-off therefore reads the base ``6_final`` database for now, and
the ECO stage stays open.
