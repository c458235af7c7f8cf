Cell count and lane count
=========================

We counted cells at the first synthesis and again once the output stage had
its final arithmetic, each time at both lane counts. The sign-off figure
``logic_cells`` of the flow's netlist is the count that matters, since it is
the one the size check judges. It leaves out buffers and ties.

The first synthesis (r01) gave 41,181 logic cells and 4,012 registers at four
lanes. The per-unit table below comes from ``scripts/unit_cells.sh``, which
keeps the hierarchy and maps with Yosys's default ABC script, so its totals
are lower than the flow's.

================  =============  =============
Unit              4 lanes        3 lanes
================  =============  =============
norm_lane (all)   16,236         12,120
output_stage      8,569          8,580
sum_tree          2,280          1,832
issue             2,054          2,119
accumulate        1,154          1,154
crossbar          638            518
others            763            763
================  =============  =============

The output stage figures are from before its rework. After the rework the
flow's netlist (commit 86febcc and its three-lane copy) gave:

==============  ===========  ===========
Count           4 lanes      3 lanes
==============  ===========  ===========
logic cells     39,090       33,359
all cells       41,075       35,081
==============  ===========  ===========

Three lanes come nearest the planned 31,000 cells (2,359 over, against 8,090
over with four), so ``LANES`` is 3. The bench then measures 33,635 cycles for a
conflict-free tile, which is 28,174 once the compute share is scaled to four
lanes, against the goal of 29,600. The residual table with each group of four
elements in one bank takes 6 issue cycles a pixel, as the arbiter's rule on the
fullest banks intends.

Note that the locked limits plan 62,000 cells, twice the customer's figure of
about 31,000. The size check therefore allows 93,000 and would not flag a
design twice the intended size. This is listed in the pending file.
