Design review
=============

The plan was reviewed before any design work against the requirements alone,
for failures in ordinary operation, at limits, at errors and mode changes, and
against the timing, area and power budgets. A second review of the plan added
the cases S1 to S5. Each row gives the failing case, its severity, the fix that
the specification now carries, and the bench run or flow run that covers it.
Bench runs are named by their ``+test`` plusarg.

Ordinary operation
------------------

.. list-table::
   :header-rows: 1
   :widths: 6 40 10 28 16

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - O1
     - Shift 3 is set for tile T and 5 for T+1 with no gap in the stream. T+1's
       first beat is taken before T's output pass, so all of T goes out with
       shift 5.
     - serious
     - The output stage keeps its own mode and shift, loaded when event 15's
       issue ends.
     - ``workload``, ``modes`` (settings changed between back-to-back tiles)
   * - O2
     - Pixels 253 to 255 are still in flight when the next load starts. With one
       event counter they are added as the wrong event, and an early output
       pass meets their accumulator accesses.
     - serious
     - The sideband carries pixel index and event 0 and 15 flags. The pass
       starts after the write of pixel 255 in event 15.
     - ``workload`` (tvalid always high), assertions in ``accumulate``
   * - O3
     - Pixel 0 is prefetched with the old event's transmit residual, or from the
       old tile's table.
     - serious
     - Prefetch within an event only. Pixel 0 is fetched at the event's first
       beat.
     - ``workload`` (transmit residuals differ in every event, then a new table)

Limits, errors and mode changes
-------------------------------

.. list-table::
   :header-rows: 1
   :widths: 6 40 10 28 16

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - L1
     - A reset of either domain after an odd number of tiles shows a changed
       tile-done toggle and raises irq. Two errors in one fabric cycle are lost.
     - serious
     - Counts and a first-word mark in the status word, and a baseline after
       either reset.
     - ``resets`` (odd and even tile counts), ``registers`` (two errors in
       consecutive cycles)
   * - L2
     - An address phase in the first cycle after ``rst_fabric_n`` rises meets
       logic still in reset and is lost.
     - serious
     - The address phase is held outside the reset, and a transfer taken while
       the register file is in reset waits for it.
     - ``resets`` (write and read in the first cycle after each reset),
       ``bus_reset`` (HREADYOUT through the reset, the wait state after it)
   * - L3
     - With three lanes and res(p, r) = r/4, granting the lowest elements
       leaves bank 3 alone for four cycles.
     - serious
     - The banks with the most pending reads win.
     - ``workload`` (that table), the lane count study in the run records
   * - L4
     - Mode and shift in two registers can be sent half updated.
     - minor
     - One control register.
     - ``transfer_fabric``, ``transfer_core``
   * - L5
     - A sender's reset tears the word in flight.
     - minor
     - The holding register has no reset and is not loaded in reset.
     - ``transfer_fabric``, ``transfer_core`` (a reset in each cycle of a
       transfer)
   * - L6
     - A compute reset during the pass cuts the stream without tlast.
     - minor
     - Pixel index and tile number in ``m_axis_tdata``, the cut is specified.
     - ``resets`` (reset mid-pass, then a full tile from pixel 0)
   * - L7
     - A zero sample gives a phasor near 100 degrees, and -32768 overflows a
       16-bit fold.
     - minor
     - Zero gives a zero phasor, and the fold is 17 bits.
     - ``extremes``
   * - L8
     - A scan chain ends on a synchroniser's first stage.
     - minor
     - No chain ends there.
     - the floorplan and scan check, the crossings check
   * - L9
     - ``s_axis_tready`` rises before the first control word after a compute
       reset.
     - minor
     - tready waits for the control word.
     - ``resets`` (a tile offered in the first cycle after the reset),
       ``control_replaced``

Budgets
-------

.. list-table::
   :header-rows: 1
   :widths: 6 40 10 28 16

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - B1
     - Ten vectoring iterations in four stages need a 3/2 split that misses
       either the stage budget or the 60% floor.
     - serious
     - Two iterations per stage in five stages.
     - the stage-balance report
   * - B2
     - A core sized at 54% before scan replacement reads 57% after it.
     - serious
     - Utilization is judged after scan replacement.
     - the floorplan and scan check
   * - B3
     - A register duplicated to 16 loads gets a 17th from the scan stitch.
     - serious
     - 15 functional loads per copy.
     - the fanout report
   * - B4
     - The stage logic budget is 6.1 ns, not 6.3 ns.
     - minor
     - The plan uses 6.1 ns.
     - the stage-balance report
   * - B5
     - SRAM address hold reaches 1.38 ns at the slow corner.
     - minor
     - Delay cells on SRAM inputs, skew stated per corner.
     - hold at both corners in the routed run
   * - B6
     - An 80 um accumulator channel is too narrow.
     - minor
     - 160 um.
     - the congestion map at global route
   * - B7
     - The output stage estimate was about 2,000 cells low.
     - minor
     - 7,500 cells in the plan.
     - cells per unit in the run records
   * - B8
     - The scope of the 60% floor was unclear for the product stages.
     - minor
     - The specification names the covered stages.
     - the stage-balance report

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 40 10 28 16

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - S1
     - The fabric leaves reset first and holds its reset-value control word
       while the core is in reset. Software then writes new settings. The core
       takes the held word when it leaves reset, and the first tile uses stale
       settings.
     - serious
     - ``s_axis_tready`` rises only after the second control word following a
       compute reset, and a request change that a sender's reset causes
       carries no word. The fabric's baseline is its first two status words.
     - ``resets`` (CTRL written while the compute domain is in reset),
       ``control_replaced`` (a fabric reset just after the compute release)
   * - S2
     - An asynchronous reset lands just before the edge that loads the status
       holding register, which samples partly cleared counts.
     - serious
     - Both resets assert and release through their synchronisers, and a
       holding register is not loaded while its sender is in reset.
     - RTL simulation cannot show the race. ``transfer_core`` and
       ``transfer_fabric`` apply a reset in each cycle of a transfer
   * - S3
     - Sticky error flags in the core have no clear path, so a second error of
       the same kind is silent.
     - serious
     - Errors travel as 8-bit wrapping counts. The sticky bits live in the
       fabric domain.
     - ``registers`` (repeated frame and tlast errors after clears)
   * - S4
     - Unreset address-phase flops replay a random write after reset.
     - serious
     - The transfer-valid flag is cleared by ``rst_fabric_n`` itself.
     - ``resets`` (random start state, CTRL checked after reset)
   * - S5
     - Splitting cycle 2 into a crossbar-only stage leaves about 3.2 ns, under
       the 4.5 ns floor.
     - minor
     - If cycle 2 must be split, its work and the first vectoring iteration are
       divided over two stages of at least 4.5 ns each. Cycle 2 is not split
       in the current design.
     - the stage-balance report

Boundary and supply
-------------------

Reading release 1.1 as the chip top reads it, through its abstract and Liberty
models, gave the cases I1 and I2. Both change the block's layout and not its
logic, and release 1.2 carries the fixes.

.. list-table::
   :header-rows: 1
   :widths: 6 40 10 28 16

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - I1
     - The placer takes each port's buffer to the port's loads, up to 0.9 mm
       inside the block, so ``s_axis_tdata[13]`` loads 243 fF and an output
       carries up to 163 fF of the block's own wire. The top's timing of a
       port then moves with every placement, and an ECO inside the block can
       move it.
     - serious
     - A buffer of its own beside each port pin, fixed before global
       placement, and each clock port's first tree buffer at its pin
       (specification, Port buffers).
     - ``make check-port-boundary`` and its planted fault; runs r16, r18 and r18-release
   * - I2
     - The block holds no decap, although about half of its core holds no
       logic and it switches 274 pF a cycle.
     - moderate
     - Decap in every free row site before detailed routing, and put back by
       the ECO (specification, Decoupling).
     - ``make decap-report`` in ``make signoff``; sign-off's routing and DRC
       checks on runs r16 and r18

Clock power
-----------

The power breakdown of release 1.2's final database (``make power-breakdown``
on r18, runs/power_breakdown_r18.txt) gave the cases C1 and C2. Release 1.3
carries the fixes.

.. list-table::
   :header-rows: 1
   :widths: 6 40 10 28 16

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C1
     - The register tree is ``sg13g2_buf_16`` at every level with a buffer
       every 100 um, 913 of them taking 13.87 mW, and 472 trim buffers take
       2.79 mW more. The clock network draws 18.68 of the block's 52.60 mW,
       more than the 3,357 registers it clocks (16.74 mW).
     - serious
     - Each level's buffer sized from its load and the slew target, the trim
       kept within the latest arrival and clock gates trimmed as a whole
       (specification, Clock trees).
     - ``make power-breakdown`` in ``make signoff``; check-clock-skew
   * - C2
     - Registers that hold their value in most cycles are clocked in every
       cycle: the accumulators' old values (89 registers, enabled in 11.4% of
       cycles), the output stage's pass settings (75, loaded once a pass) and
       the stream input's beat registers (75, written only for a taken beat),
       1.32 mW together.
     - moderate
     - A clock gate for each group through ``clock_gate``, with its test
       enable on ``scan_en`` (specification, Clock gating).
     - the locked testbench, sign-off's equivalence and gating checks
