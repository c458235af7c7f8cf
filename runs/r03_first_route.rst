First pass through routing
==========================

The first pass through clock tree, global route, detailed route and the final
report (r03) ran on the four-lane RTL before the output stage rework, to prove
every stage of the flow.

* Clock tree: clk_core 3,795 registers, insertion 2.27 to 2.68 ns and skew
  0.413 ns at the slow corner (0.315 ns fast); clk_fabric 96 registers, skew
  16 ps.
* Global route: no overflow; Metal2 47.4%, Metal3 39.4%, Metal4 13.1%, Metal5
  6.9%; 2.43 m of wire.
* Detailed route: 0 violations after the stubborn-tile iterations, in under
  8 minutes on 8 threads.

The worst setup path, -9.01 ns, ran from ``test_mode`` to ``ahb_hresp``. The
flow's own SDC leaves ``test_mode`` free so that the reset bypass is buffered,
and the bus slave uses its synchronised reset as data for ``ahb_hreadyout`` and
``ahb_hresp``. No mode has that path, since ``test_mode`` is constant in both.
The flow SDC now has a false path from ``test_mode`` to the bus outputs with
that reason. The flow's estimate also showed a path from ``rst_fabric_n`` through the
transfer flag's clear to the bus outputs (-1.09 ns in r02). The sign-off
timer traces no such path, and a false path written for it was rejected by the
early check as matching nothing, so the constraints keep none.

The clock tree skew of 0.413 ns breaks the 300 ps that the register skew check
allows. The tree was built again for r04 with 0.322 ns, still over.
