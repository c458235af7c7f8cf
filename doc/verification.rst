Verification
============

The top-level testbench checks the block from its ports against the reference
model. The model is written from the specification in Python and fixes every
truncation. The generator ``tests/cases/gen_cases.py`` feeds the model the same
beats that the bench sends and writes the expected ``m_axis_tdata`` words and
status counts next to the stimulus. The bench compares every pixel bit for bit.

Bench runs
----------

===================  ============================================================
Run                  What it covers
===================  ============================================================
``workload``         back-to-back tiles with ``s_axis_tvalid`` always high, a
                     conflict-free table with each group of four elements in one
                     bank, transmit residuals that differ in every event, mode and
                     shift changed between tiles; prints ``FIGURE tile_cycles``
                     and ``FIGURE lanes``
``conflicts``        all 16 reads of every pixel in one bank
``extremes``         zero, full-scale and -32768 samples, with gaps in the stream
``modes``            modes 0 to 3 and shifts 0, 1, 19 and 31
``errors``           misplaced tlast, tuser in mid-tile, beats before a tile start,
                     errors in consecutive cycles, a tile cut after ten events
``registers``        every register, W1C with set winning, ERROR responses, a bus
                     with another slave's wait states, repeated errors after clears
``resets``           each reset alone and both together at the minimum length and
                     longer, from a random start state, in mid-traffic, a compute
                     reset landing on pixel 255, bus accesses and a tile offered in
                     the first cycle after a reset, irq after odd and even tiles
``transfer_fabric``  a fabric reset in each cycle of a control-word transfer
``transfer_core``    a compute reset in each cycle of a control-word transfer
===================  ============================================================

The nine runs take about 20 s together in Verilator under the sign-off tool.
With three lanes the workload measures 33,635 cycles for one conflict-free tile,
which scales to 28,174 cycles at four lanes against the goal of 29,600.

Assertions in the RTL check that no accumulator read meets a write, that no
sample bank is read and written in one cycle, and that the arbiter grants each
of a pixel's 16 reads exactly once and at most one read per bank. They are
armed by the first clock edge that sees the reset, because a random start
state means nothing before then.

Mutants
-------

The sign-off mutant check passes. Six drawn mutants survive, and each was read
against the RTL:

=======================================  ===========================================
Mutant                                   Why no bench run can show it
=======================================  ===========================================
``issue`` pending bit 15 of bank 1       a grant needs a non-zero pending count, so
stuck at 1                               a stuck bit above every real read is never
                                         granted
``sum_tree`` running coherent sum held   a pixel's issue cycles are consecutive, so
at 0 in a cycle without valid lanes      such a cycle never falls inside a pixel
``sum_tree`` phasor sum updated in a     invalid lanes contribute 0, so the update
cycle without valid lanes                adds nothing
``crossbar`` last-flag delay without     the next stage is held in reset for at
reset                                    least 12 cycles, long after the stale flag
                                         is gone
``sum_tree`` any-valid flag of stage 2   the same as the last-flag delay
without reset
``cdc`` holding register loaded while    the word taken is then newer, not torn, in
waiting instead of when sending          RTL simulation. On silicon the word could
                                         change while the core samples it
=======================================  ===========================================

The last one is a real weakness of the bench. The crossing rule that the
holding register stays stable while its toggle is in flight is checked only by
the sign-off crossing check (scheme ``qualified``), not by any simulation.

Own checks
----------

``make check-own`` runs the checks that the sign-off tool does not make. Each
was run once on a deliberately altered input and failed there.

==================  =========================================================
Target              Check
==================  =========================================================
check-stages        worst path of every covered stage at least 4.5 ns at the
                    slow corner
check-fanout        direction, select and stall registers drive at most 16
                    loads, counted through buffers
check-latency       sample path and output path at most 13 cycles
check-scan-shift    a pattern through each of the four chains of the netlist
check-four-state    no control output unknown after reset, in Icarus
check-clock-skew    register skew and the SRAM clock lead at both corners
check-floorplan     utilization, outline, keep-outs, pin sides, orientation,
                    chains and routing layers
check-constraints   each SDC read without error and nothing unconstrained
==================  =========================================================

RTL freeze
----------

The RTL is frozen as it stands at commit 0da4b30. The only change since the
three-lane RTL of 125cada came from the sign-off rtl check on r06: registers
that hold constants (bits of the first rotation state and the top bits of the
Booth offset row) are constants in the RTL now, because synthesis removes them
and the proof then finds no partner. Commit 0da4b30 then gave each remaining
bit a register of its own, which Icarus needs for the four-state check.

The setup misses of r05 to r07 lay in the output stage's vectoring adders and
its nets round the accumulator pair. The flow closed them without an RTL change
(repair margins, removal of repair buffer chains, clock skew trim and ECO
rounds on sign-off's parasitics), and setup is met at sign-off on r08. A later
RTL change needs a reason from a report, a review finding or a failing test,
and is recorded in runs/ with that reason. CI runs the coverage check on every
landing.

The outline that joins the limits at the freeze follows from the floorplan
database of r08, the clean build of the frozen RTL:

=====================================  ==============================
Quantity                               Value
=====================================  ==============================
Cell area after scan replacement       521,445.9 um2 (37,367 cells)
SRAM area (eight macros)               481,353.6 um2
Core area at 54% utilization           1,857,036 um2
Core outline at 2:1 for exactly 54%    1927.2 x 963.6 um
Core outline on the site grid          1927.20 x 963.90 um (4015 sites, 255 rows)
Die outline                            1947.36 x 986.58 um
Utilization of that core               53.98%
=====================================  ==============================

The cell area counts every standard cell of the netlist after scan replacement,
tie cells included, and leaves out tap cells. The core on the site grid is the
one the flow uses.
