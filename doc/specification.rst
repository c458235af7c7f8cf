Howrah-PCI specification
========================

Howrah-PCI is the phase coherence imaging engine of the flaw detector ASIC.
It images a tile of 256 pixels from the full-matrix capture of a 16-element
array. Each pixel is a delay-and-sum of 256 analytic samples (16 transmit
events by 16 receive elements), weighted by the coherence of the samples'
phases. The block is one flat hard macro on IHP SG13G2 with eight SRAM macros,
clocked at 133.33 MHz (7.5 ns) in the compute domain and 50 MHz in the fabric
domain.

The ports, stream formats, register map and reset behaviour are specified in
the interface document. This document covers the arithmetic, the units and
their pipeline, the memories, the clocks, the floorplan, the power grid and the
scan chains.

Names and sizes
---------------

================  =====================  =============================================
Item              Name                   Notes
================  =====================  =============================================
Top module        ``howrah_pci``         also the design and sign-off name
Compute clock     ``clk_core``           7.5 ns in mode ``func``, 40 ns in ``shift``
Fabric clock      ``clk_fabric``         20 ns in ``func``, 40 ns in ``shift``
Resets            ``rst_core_n``,        active low, synchronised in their own domain
                  ``rst_fabric_n``
Modes             ``func``, ``shift``    one SDC each under ``constraints/``
Lane count        ``LANES``              set in ``howrah_pci_pkg``
================  =====================  =============================================

Arithmetic
----------

The reference model (``model/howrah_model.py``) implements the rules below and
is bit-exact with the RTL. Shifts written ``>>`` are arithmetic (floor) shifts
on two's complement values.

Sample normalization
~~~~~~~~~~~~~~~~~~~~

A sample is a pair of signed 16-bit values, I and Q. Each lane turns it into a
unit phasor of two signed 12-bit values.

1. Zero test. A sample with I = 0 and Q = 0 gives the phasor (0, 0). The steps
   below still run, and their result is replaced.
2. Quadrant fold. ``ax = |I|`` and ``ay = |Q|``, computed in 17 bits so that
   -32768 gives 32768. The signs ``si = I < 0`` and ``sq = Q < 0`` are kept.
3. Leading-zero shift. ``n`` is the number of leading zeros of ``ax | ay`` as a
   16-bit value (0 to 15). ``x0 = ax << n`` and ``y0 = ay << n``, both below
   2\ :sup:`16`.
4. Vectoring, ten iterations, i = 0 to 9, on ``x`` (18 bits, never negative)
   and ``y`` (18 bits, signed)::

       if y >= 0:  d[i] = 1;  x, y = x + (y >> i), y - (x >> i)
       else:       d[i] = 0;  x, y = x - (y >> i), y + (x >> i)

   Both updates use the values from before the iteration.
5. Rotation of a constant by the recorded directions, i = 0 to 9, on ``u`` and
   ``v`` (16 bits, signed), starting from ``u = 9944``, ``v = 0``::

       if d[i] == 1:  u, v = u - (v >> i), v + (u >> i)
       else:          u, v = u + (v >> i), v - (u >> i)

   The start value is 16376 divided by the gain of ten iterations
   (1.6467602581), rounded.
6. Rounding. ``c = (u + 4) >> 3`` and ``s = (v + 4) >> 3``, each clamped to
   -2047 to 2047.
7. Unfold. The phasor is ``(si ? -c : c, sq ? -s : s)``.

Each pipeline stage of a lane steers its shifted operands through conditional
inverters that synthesis keeps apart, so that each direction copy drives a
known slice of them (Stage balance and fanout). The bits of rotation stage 1
that both directions of stage 0 leave equal are constant, and they bypass the
inverters, so that synthesis folds them into the adders. Two kinds of
constant operand bit still pass through an inverter, each as a buffer of its
direction copy (``sg13g2_xor2_1`` with a tie input, five a lane):

* The zero extension of ``x >> i`` in vectoring stages 1 to 4. The steered
  bit also feeds the stage's sign extension, and wired past the inverter it
  loaded its direction copy with 20 and 23 pins in stages 1 and 2, over the
  limit of 16.
* Bit 17 of vectoring stage 0's ``x``, which is always 0, since ``x0 + y0 +
  |y0 - x0| / 2`` stays below 2\ :sup:`17`. Only synthesis finds that.
  Narrowing the register removes the XOR, but the stage's adder then maps to
  324 more cells.

Pixel sums
~~~~~~~~~~

For pixel ``p`` the engine adds, over the 16 events and the 16 elements, the raw
samples into the coherent sum (I and Q, signed 24 bits each) and the phasors
into the phasor sum (I and Q, signed 20 bits each). Neither sum can overflow,
so the order of the terms does not change the result.

Pixel value
~~~~~~~~~~~

After the 16th event each pixel's value is computed from its two sums. The
low bits that the magnitudes leave out lie far below the 16-bit result at any
useful shift, and dropping them keeps each pair of magnitude iterations within
one clock period.

1. Magnitudes. For the coherent sum ``x = |I| >> 6`` and ``y = |Q| >> 6``,
   and for the phasor sum ``x = |I| >> 2`` and ``y = |Q| >> 2``, so both start
   at or below 2\ :sup:`17`. Nine vectoring iterations (i = 0 to 8) with the
   update of the normalization step follow, on ``x`` (19 bits unsigned) and
   ``y`` (19 bits signed). The final ``x`` is the coherent magnitude ``mc``
   or the phasor magnitude ``mp``. The CORDIC gain is not removed.
2. Mode. ``a = mode[1] ? 131072 : mc`` and ``b = mode[0] ? 131072 : mp``.
   Mode 0 gives the weighted image, mode 1 the delay-and-sum magnitude, mode 2
   the coherence alone and mode 3 a constant. 131072 is the phasor magnitude
   of a fully coherent pixel without the CORDIC gain.
3. Product. ``P = a * b``, 38 bits unsigned.
4. Scaling. With ``shift`` = 0 the result is ``P``. Otherwise it is
   ``(P + 2^(shift-1)) >> shift``, which rounds to nearest with ties away from
   zero.
5. Saturation. Results above 65535 give 65535.

Data flow
---------

A tile is 256 pixels imaged from 16 transmit events. The front end sends the
tile as one delay table of 512 beats followed by 16 events of 512 beats.

* Table beat ``2p + k`` (k = 0, 1) carries the 5-bit residuals of elements
  ``8k`` to ``8k + 7`` of pixel ``p``, element ``8k + j`` in bits ``5j + 4`` to
  ``5j``. It is written to word ``p`` of delay RAM ``k``.
* Sample beat ``32r + j`` of an event carries samples ``2j`` (bits 31:0) and
  ``2j + 1`` (bits 63:32) of element ``r``, each as {Q, I}. Sample ``s`` of
  element ``r`` goes to bank ``s mod 4`` at address ``16r + s/4``, so one beat
  writes two banks.
* In event ``e``, element ``r`` of pixel ``p`` is read at sample index
  ``res(p, e) + res(p, r)``, which lies in 0 to 62. Event ``e`` transmits on
  element ``e``, so its transmit residual is the table's residual of that
  element.

Each event is loaded and then computed. While the engine computes,
``s_axis_tready`` is low. Per event this takes 512 load cycles and 1,024 compute
cycles with four lanes and no bank conflicts. The output pass of a tile (256
cycles) runs while the next tile's delay table and first event load.

Units
-----

One module per file. Every unit is in the ``clk_core`` domain except
``ahb_regs`` and the fabric half of ``cdc``.

==================  ===========================================================
Unit                Job
==================  ===========================================================
``stream_in``       framing of the sample stream, ``s_axis_tready``, error
                    counts, writes of the delay RAMs and sample banks, and the
                    read ports that ``issue`` uses
``core_ctrl``       event sequencing, the tile's mode and shift, the output
                    pass interlock and the tile count
``issue``           delay read for the next pixel, residual sums and bank
                    decode into a double-buffered table of 16 reads, bank
                    arbiter, bank addresses and lane selects
``crossbar``        bank read capture registers and the LANES x 4 select
``norm_lane``       fold, leading-zero shift, vectoring and rotation
``sum_tree``        coherent and phasor sums over the lanes, then over a pixel's
                    issue cycles
``accumulate``      read, add and write of the two accumulators, plain write in
                    event 0, and the output pass's read port
``output_stage``    accumulator read pass, magnitudes, product, scaling and
                    ``m_axis``
``ahb_regs``        AHB-Lite slave, register file and interrupt
``cdc``             control word to the core and status word to the fabric
wrappers            ``sram_256x32``, ``sram_256x48``, ``clock_gate``,
                    ``sync_bit``, ``reset_sync``
==================  ===========================================================

Sequencing
~~~~~~~~~~

``stream_in`` keeps the framing state: the segment (table or event 0 to 15) and
the beat within it. It raises ``s_axis_tready`` once ``control_ready`` is high,
lowers it in the cycle after it takes the last beat of an event, and raises it
again after ``bank_release``. Beats are registered once and written to the
memories in the next cycle. It pulses ``tile_start`` when it takes the first
beat of a tile, ``event_start`` when it takes the first beat of an event and
``event_loaded`` in the cycle after the last beat of an event is written. The
``event_index`` output holds the number of the event being loaded from
``event_start`` on.

``core_ctrl`` copies the control word into the tile's mode and shift at
``tile_start``. At ``event_loaded`` it pulses ``compute_start``, except that
event 0 waits while an output pass has not yet read pixel 255. At
``issue_done`` it pulses ``bank_release``; after event 15 it also copies the
tile's mode and shift to ``pass_mode`` and ``pass_shift`` and marks an output
pass pending. ``pass_read_done`` clears the mark. ``tile_sent`` advances the
8-bit ``tile_count``.

Read issue
~~~~~~~~~~

``issue`` reads word ``p`` of both delay RAMs, registers the 80 bits of
residuals, and in the next cycle forms the 16 sample indices, banks and bank
addresses into the second half of its table. Pixel 0 of an event is fetched at
``event_start``; pixel ``p + 1`` is fetched as soon as pixel ``p`` moves to
the first half, and never across an event. At ``compute_start`` the first half
takes pixel 0.

The arbiter grants, in each cycle, up to LANES of the current pixel's pending
reads that fall in distinct banks, lowest element first in each bank. When more
banks hold pending reads than there are lanes, the banks with the most pending
reads win, and ties go to the lower bank. Granted reads are given to lanes in
element order. A pixel leaves the table in the cycle its last reads are
granted, and the next pixel issues in the following cycle. A bank conflict only
makes a pixel take more issue cycles; the lanes, sums and accumulators never
stall.

Each issue cycle registers, for every bank, a read strobe and address and, for
every lane, a valid bit and the bank it takes. With them go the pixel's
sideband: its index, a flag on its last issue cycle, and flags for event 0 and
event 15. ``issue_done`` pulses with the last issue cycle of pixel 255.

Sample pipeline
~~~~~~~~~~~~~~~

Cycles count from the edge at which a sample bank registers the read address.
The issue registers are loaded one cycle before it.

=====  ===========================================================
Cycle  Registers loaded at the end of the cycle
=====  ===========================================================
1      bank data captured next to each bank (``crossbar``)
2      crossbar select, quadrant fold, leading-zero count and shift
       (``norm_lane``), raw samples (``sum_tree``)
3-7    vectoring, two iterations per stage; coherent lane sum and
       its delay line
4-8    rotation, two iterations per stage one stage behind the
       vectoring, then rounding and unfold in cycle 8
9      lane sums of phasors and the delayed coherent lane sums
10     pixel sums complete; accumulator old value captured
11     add and write back (the write edge)
=====  ===========================================================

Cycle 2 is not split. If placement ever makes it too long, its work and the
first vectoring iteration are divided over two stages of at least 4.5 ns each
and the remaining iterations are paired again, so the floor below still holds.

The accumulator read for a pixel is registered by the SRAM at the end of cycle
9 and its write at the end of cycle 11, so a pixel's last sample read is 11
cycles from its accumulator write. Consecutive pixels are at least four cycles
apart, so a read and a write never meet on the single port. Event 0 writes the
pixel sums without a read.

The coherent accumulator word is {Q[23:0], I[23:0]} and the phasor
accumulator word {8'b0, Q[19:0], I[19:0]}.

``sum_tree`` drives ``read_request`` and ``read_pixel`` from registers loaded
at the end of cycle 8 (the pixel's last issue cycle, not event 0), and the
pixel sums with ``pixel_valid`` from registers loaded at the end of cycle 10.
``accumulate`` writes in cycle 11 and pulses ``tile_written`` after the write
of pixel 255 in event 15.

Output pass
~~~~~~~~~~~

``output_stage`` starts a pass at ``tile_written`` and reads one pixel per
cycle, 0 to 255, through ``accumulate``. It pulses ``pass_read_done`` with the
read of pixel 255. Its path takes 8 cycles from the edge at which the
accumulator registers the read address to the ``m_axis`` registers:

=====  =========================================================
Cycle  Registers loaded at the end of the cycle
=====  =========================================================
1      accumulator words captured
2      fold with the low bits dropped, magnitude iteration 0
3-5    magnitude iterations 1 to 6, two per stage
6      iterations 7 and 8 (x only), mode constants into the
       product factors
7      Booth rows and carry-save tree with the rounding
       constant, and the add of the low 20 product bits
8      add of the upper 18 bits, shift, saturation and the
       ``m_axis`` registers
=====  =========================================================

The stage uses ``pass_mode`` and ``pass_shift`` from ``core_ctrl`` and the
value of ``tile_count`` at the start of the pass. ``tile_sent`` pulses with the
``m_axis`` beat of pixel 255.

Stage balance and fanout
~~~~~~~~~~~~~~~~~~~~~~~~

Every stage from the crossbar select to the rounded phasor (sample cycles 2 to
8) and from the accumulator capture to the ``m_axis`` registers (output cycles
1 to 8) must have a worst path of at least 60% of the period (4.5 ns) at the
slow corner. A stage's worst path is the longest path ending at any register
loaded at the end of that cycle.

No CORDIC direction register, crossbar select register or issue stall register
drives more than 16 loads. Such registers are duplicated in the RTL to at most
15 functional loads per copy, since the scan stitch adds one. Their names
contain ``dir``, ``select`` or ``stall`` respectively, and the fanout report
finds them by these names on the final netlist, counting loads through
buffers and inverters. The stall register may instead drive the enable of one
clock gate.

Memories
--------

The block holds eight single-port SRAMs of the kit, each behind its wrapper
(``sram_256x32`` or ``sram_256x48``). Instance names below are those of the
netlist, where each macro is ``u_macro`` inside the named instance.

==============================  ======  ================================================
Instance                        Macro   Contents, one word a row
==============================  ======  ================================================
``g_bank[0..3].u_sample_bank``  256x32  one event's samples, sample ``s`` of element
                                        ``r`` in bank ``s mod 4`` at word ``16r + s/4``,
                                        as {Q, I}
``g_delay[0..1].u_delay_ram``   256x48  residuals of elements ``8k`` to ``8k + 7`` of
                                        pixel ``p`` at word ``p`` (40 of 48 bits)
``u_acc_coherent``              256x48  coherent sums, {Q[23:0], I[23:0]}
``u_acc_phase``                 256x48  phasor sums, {8'b0, Q[19:0], I[19:0]}
==============================  ======  ================================================

The 256x32 macro is ``RM_IHPSG13_1P_256x32_c2_bm_bist``, 416.64 x 118.78 um,
and the 256x48 macro ``RM_IHPSG13_1P_256x48_c2_bm_bist``, 596.48 x 118.78 um.
Signal pins lie on Metal2 along one long edge (the south edge in R0), and the
supply pins ``VDD!``, ``VDDARRAY!`` and ``VSS!`` are upright Metal4 bars. The
wrappers connect the pins as follows.

=========================  ======  ==========================================================
Pin                        Dir     Connection
=========================  ======  ==========================================================
``A_CLK``                  in      ``clk_core`` through the SRAM clock branch
``A_MEN``                  in      wrapper ``enable``
``A_WEN``                  in      ``enable`` and ``write_enable``
``A_REN``                  in      ``enable`` and not ``write_enable``
``A_ADDR[7:0]``            in      word address
``A_DIN``                  in      write data, 32 or 48 bits
``A_DOUT``                 out     read data, captured in a register before any logic
``A_BM``                   in      tied high, so every bit of a word is written
``A_DLY``                  in      tied high
``A_BIST_*``               in      tied low, so the functional port is always selected
``VDD!``, ``VDDARRAY!``    supply  ``VDD``, since the kit's SRAMs run from the core supply
``VSS!``                   supply  ``VSS``
=========================  ======  ==========================================================

SRAM timing
~~~~~~~~~~~

The figures below are read from the kit's Liberty files of the two macros. Each
entry is the value at 62 ps clock slew and 107 ps data slew (34 fF on read
data), followed by the range over the whole table (slews of 8 to 595 ps, loads
up to 64 fF). Setup and hold are taken as the larger of the rise and fall
constraints. The kit has no SRAM model at -40 C, so the fast corner pairs the
-55 C SRAM model with the -40 C cell library, as the flow and sign-off do.

=============================  =========================  =========================  =========================
Figure (ns)                    slow, 1.08 V, 125 C        typical, 1.20 V, 25 C      fast, 1.32 V, -55 C
=============================  =========================  =========================  =========================
``A_CLK`` to ``A_DOUT``, x32   5.23 (5.02 to 5.44)        3.11 (2.99 to 3.25)        1.92 (1.84 to 2.00)
``A_CLK`` to ``A_DOUT``, x48   5.36 (5.15 to 5.57)        3.18 (3.06 to 3.32)        1.96 (1.89 to 2.05)
``A_ADDR`` setup               -0.55 (-1.27 to -0.07)     -0.30 (-0.82 to 0.06)      -0.15 (-0.54 to 0.12)
``A_ADDR`` hold                0.80 (0.17 to 1.38)        0.49 (0.04 to 0.93)        0.31 (-0.01 to 0.64)
``A_DIN`` setup, x32           -0.67 (-0.96 to -0.22)     -0.36 (-0.56 to -0.03)     -0.19 (-0.32 to 0.06)
``A_DIN`` setup, x48           -0.84 (-1.13 to -0.39)     -0.47 (-0.66 to -0.13)     -0.25 (-0.38 to 0.00)
``A_DIN`` hold, x32            0.84 (0.33 to 1.08)        0.50 (0.12 to 0.67)        0.31 (0.04 to 0.43)
``A_DIN`` hold, x48            1.01 (0.50 to 1.25)        0.60 (0.23 to 0.77)        0.38 (0.10 to 0.49)
``A_MEN``, ``A_WEN`` setup     0.49 (-0.22 to 0.97)       0.32 (-0.21 to 0.69)       0.23 (-0.17 to 0.51)
``A_MEN``, ``A_WEN`` hold      0.33 (-0.17 to 0.91)       0.22 (-0.16 to 0.66)       0.15 (-0.14 to 0.48)
``A_REN`` setup                0.17 (-0.61 to 0.65)       0.13 (-0.44 to 0.49)       0.11 (-0.30 to 0.38)
``A_REN`` hold                 0.37 (-0.12 to 0.94)       0.24 (-0.14 to 0.68)       0.16 (-0.12 to 0.49)
``A_CLK`` minimum pulse        0.40                       0.21                       0.12
Input slew limit               0.595                      0.476                      0.38
=============================  =========================  =========================  =========================

Read data may load at most 64 fF at every corner. Three things follow for the
design. The read data take most of a cycle at the slow corner, so every
``A_DOUT`` pin goes straight to a register next to its macro. Setup at the
address and data pins is negative, so the SRAM samples them after its clock
edge and needs them held well after it. The hold times are long against a
register's clock-to-output, which is about 0.3 to 0.45 ns at the slow corner
on run r08.

SRAM clock lead
~~~~~~~~~~~~~~~

The SRAM clock pins are clocked ahead of the registers, by
``SRAM_CLOCK_ADVANCE`` = 0.7 ns at the slow corner, counted from the registers'
mean arrival. The lead moves every SRAM path by the same amount: read data gain
it, SRAM input setup loses it and SRAM input hold gains it. We sized it at the
slow corner from the figures above (lead ``L`` in ns):

* Read data. The capture register has ``7.5 + L - 5.85 - 0.34 - 0.225 = 1.09 +
  L`` for the wire and its capture multiplexer, where 5.85 is the worst x48
  clock-to-output with the 5% late derate, 0.34 a scan flop's setup and 0.225
  the setup uncertainty. The longest read data nets are those of the
  accumulator pair, which must also stay within 64 fF.
* Input hold. Without a lead an input path must add the hold time less the
  launching register's clock-to-output (about 0.32 ns) plus the 0.05 ns hold
  uncertainty, which is 0.53 ns for an address and 0.74 ns for x48 write data
  at the mid-table slews. The hold check sees the lead less about 0.2 ns,
  which the derates on both clock paths and the launching register's place
  within the skew take away (0.30 ns of a 0.50 ns lead on the ``g_bank[0]``
  write data path of r08).
* Input setup. The accumulator add and write-back is fixed to one cycle and
  ends at ``A_DIN``. With the worst x48 data setup of -0.39 ns it has ``7.5 -
  L + 0.39 - 0.225`` ns for a register's clock-to-output (about 0.45 ns) and a
  full stage of about 6.1 ns of logic, which holds for ``L`` up to about 1.1
  ns.

At 0.7 ns the read data get 1.79 ns, the hold delay that an input still needs
at mid-table slews falls to 0.03 to 0.24 ns, and the write-back cycle keeps 0.4
ns above a full stage. The flow builds the lead with delay cells ahead of each
SRAM's leaf buffer, and check-clock-skew holds the built lead within 0.4 to 1.0
ns at the slow corner. Like every delay, the lead shrinks at the fast corner,
to about half, and the SRAM hold times shrink further (0.80 to 0.31 ns for an
address at mid-table slews).

The lead is counted from the registers' mean, so a faster or slower register
tree moves the SRAM branch with it and not the derivation above. Release 1.3
re-derived it against the new tree and kept 0.7 ns. The read data, the
write-back and the input hold depend on the lead alone, and the SRAM branch
shares only the port's buffer with the register tree, as before. What moved
is the branch's delay cells: the register mean at the tree's stage came to
2.106 ns at the slow corner (2.121 ns on r18), and the branch now holds 18
delay cells (20 on r18), one to three ahead of each leaf buffer.

The lead as built on run r24, measured on sign-off's extraction with the
constraints' driver on the clock pin and no derates
(``views/howrah_pci_insertion.rpt``):

========  ==================  ====================  ==================
Corner    Register mean (ns)  SRAM ``A_CLK`` (ns)   Lead (ns)
========  ==================  ====================  ==================
slow      2.169               1.340 to 1.416        0.753 to 0.829
typical   1.355               0.832 to 0.882        0.473 to 0.523
fast      0.898               0.558 to 0.596        0.302 to 0.340
========  ==================  ====================  ==================

The worst slack of each kind of SRAM path in mode ``func`` on the same run,
read with ``constraints/func.sdc`` on sign-off's extraction:

=====================================================  ========  ========  ========
Path (slack in ns)                                     slow      typical   fast
=====================================================  ========  ========  ========
read data to its capture register, setup               +1.225    +3.696    +5.049
read data to its capture register, hold                +4.040    +2.376    +1.425
register to ``A_DIN``, setup (write-back)              +1.996    +4.021    +5.185
register to ``A_DIN``, hold                            +0.324    +0.188    +0.082
register to ``A_ADDR``, hold                           +0.542    +0.326    +0.196
register to ``A_MEN``, ``A_WEN`` or ``A_REN``, hold    +0.832    +0.461    +0.266
=====================================================  ========  ========  ========

Every SRAM path meets its check at every corner. The closest is write data
hold at the fast corner, ``u_stream_in.write_data[25]`` into ``g_bank[2]``
``A_DIN[25]``. The beat registers now launch from their own clock gate
(Clock gating), and their hold at the SRAM inputs is repaired before routing
(``SRAM_HOLD_MARGIN``) as before.

Clocks and resets
-----------------

``clk_core`` (7.5 ns) and ``clk_fabric`` (20 ns) are asynchronous. In mode
``shift`` both run at 40 ns. Every register is a scan flop on the rising edge.
Unless another run is named, the figures in this section are from the final
database of run r35 with sign-off's extraction, in mode ``func``, with the
constraints' ``sg13g2_buf_4``
driving the clock pins and no derates (``views/howrah_pci_insertion.rpt``),
which is how sign-off measures the mean arrival. The integration notes give
the same insertion counted from the clock pins without a driver.

Clock trees
~~~~~~~~~~~

``clk_core`` has two trees from its port. The register tree is built by the
flow's tree builder from the placement and then adjusted by ``flow/cts.tcl``.
The SRAM branch is built by ``flow/cts.tcl`` alone, after the SRAM clock pins
have been kept off the tree builder's nets (``flow/sram_clock.tcl``).

Release 1.2 built the register tree of ``sg13g2_buf_16`` at every level with a
buffer every 100 um. On the workload that tree and its trim took 17.1 of the
block's 52.6 mW, more than the registers it clocks (runs/power_breakdown_r18.txt).
The tree is now sized from the loads it drives, as follows.

* Slew. Sign-off allows 150 ps at the clock pins at the typical corner. Edges
  are about 1.5 times slower at the slow corner, and we size every clock net
  for 150 ps there, which leaves a third of the typical limit to routing
  detours and to the slew arriving at each buffer.
* Loads. A register's clock pin loads 2.75 fF (``sg13g2_sdfrbpq_1``, slow),
  and Liberty's fanout limit of 8 binds every clock net, so the tree builder
  clusters eight sinks within its default diameter of 50 um. Such a leaf
  carries 22 fF of pins and about 100 um of Metal2 and Metal3, about 20 fF at
  the slow corner's 1.12 capacitance scale. The tree above the leaves is
  estimated on Metal4 and Metal5 (``flow/wire_rc.tcl``), 0.186 fF/um at the
  slow corner.
* Buffers. At 0.1 ns input slew the slow Liberty tables give 150 ps of output
  slew at 21.7 fF for ``sg13g2_buf_1``, 43.1 fF for ``sg13g2_buf_2``, 82.8 fF
  for ``sg13g2_buf_4`` and 171 fF for ``sg13g2_buf_8``. So the leaf buffer is
  ``sg13g2_buf_2``. A tree buffer drives eight buffer inputs (20 to 28 fF),
  which leaves ``sg13g2_buf_4`` about 300 um of wire and ``sg13g2_buf_8``
  about 770 um. The tree builder's nets above the leaves run several hundred
  um, and with ``sg13g2_buf_4`` in the tree some of them routed at 171 fF and
  284 ps (run r20), so ``sg13g2_buf_8`` drives every level above the leaves
  and a trim buffer, which drives at most eight registers of one leaf, is
  sized by its load as the tree's buffers are (Drive, below).
* Levels. 3,261 registers in groups of eight need 408 leaves, 51, 7 and 1
  buffers above them, so four levels of fanout below the port's buffer. The
  runs are longer than a buffer drives, since ``clk_core`` enters at the west
  edge 846 um up and the farthest registers sit 1.9 mm east of it, so the
  tree builder adds buffers along them by its own characterization of the
  three cells. A gated register sees its clock gate as one more level.
* Leaves. The tree builder left some leaf buffers at a branch point up to
  400 um from their registers, and clustered some registers far apart (five
  registers of the output stage over 550 um, 139.9 ps at the typical corner
  on release 1.3). Each leaf buffer farther than 60 um from the middle of its
  registers is moved there, with the dummy loads that the tree builder hung on
  its net. A leaf whose registers span more than 120 um (``CLOCK_LEAF_SPAN``,
  half perimeter) is cut in halves along its longer side until every part
  fits, and each further part gets a clone of the leaf buffer on the same
  input net, so the registers keep their depth. Where that net has no room
  under the fanout limit, the leaf is cut when it is trimmed, with a trim
  buffer for each part. A buffer below the leaf for each part made those
  registers the latest of the block, and the trim then delayed 506 leaves
  (trial x4 in runs/r29_release_1_4_trials.rst).
* Drive. Each buffer of the tree then gets the smallest of ``sg13g2_buf_2``,
  ``_4``, ``_8`` and ``_16`` whose load at 150 ps (43.1, 82.8, 171.3 and 340.1
  fF at the slow corner) carries its pins at their Liberty capacitance and
  0.19 fF/um of wire over 1.2 times its net's half perimeter
  (``CLOCK_DRIVE_LOADS``). The step only upsizes. Nets above the leaves that
  run round the accumulator pair route at up to 2.5 times their half
  perimeter, more than any estimate at the tree step sees, so the ECO upsizes
  by one step each tree buffer whose net reaches a sink at more than 145 ps on
  the extracted wires (``ECO_CLOCK_SLEW``).
* Trim. Each clock gate's subtree is built apart, and the subtrees and the
  ungated registers reach their leaves at different depths. ``flow/cts.tcl``
  first delays, as a whole, the highest cell of the tree, clock gate or
  buffer, whose registers all arrive more than ``CLOCK_SKEW_TARGET`` (0.18
  ns) ahead of the latest register, by a delay cell in front of its clock
  input, unless that would take its latest register past the block's. One
  cell then does the work of a trim buffer at each leaf below it. Then each
  leaf whose registers all arrive that early gets a buffer of its own amid
  its registers, the smallest of the Drive step's cells that carries them,
  unless that would take it past the latest register. A leaf wider than 120
  um gets one such buffer for each part. Release 1.4's first candidate delayed
  only clock gates as a whole, and trimmed 472 leaves with an
  ``sg13g2_buf_4`` each, 918 of the 993 ungated registers among them, at
  the full clock rate (run r31). The target is below the 0.3 ns budget, since
  the spread grows once the block is routed (0.192 ns at the tree and 0.272 ns
  routed on release 1.2).
* Power. On the workload the tree, its trims and gates take 9.04 mW on r35,
  within the target of 10.0 mW (runs/power_breakdown_r35.txt). Its tree step
  delayed 8 subtrees and trimmed 122 leaves, whose cells take 0.41 mW, and
  the cells that the ECO adds to the clock, its 129 trims among them, take
  0.90 mW with the other clock cells. Release 1.4's first candidate, which
  delayed only clock gates as a whole and gave every trim an
  ``sg13g2_buf_4``, trimmed 472 leaves for 2.85 mW and drew 10.49 mW (run
  r31, runs/power_breakdown_r30.txt). The leaf moves and cuts cost power in
  the tree builder's buffers, whose leaves drive their registers themselves
  (6.22 mW), and buy slew: routed, the worst clock pin reaches 92.5 ps at the
  typical corner on r35 (``make clock-nets``, 144.8 ps at the slow corner),
  against 139.9 ps on release 1.3.

The trees as built (run r24, cells from the port to a sink):

.. list-table::
   :header-rows: 1
   :widths: 18 8 74

   * - Tree
     - Sinks
     - Cells
   * - ``clk_core`` registers
     - 3,261
     - 9 to 16 cells, the port's buffer and the clock gate counted (11 for
       1,068 and 15 for 972 of them): trees of 534 ``sg13g2_buf_8`` and 259
       ``sg13g2_buf_2`` leaves from the tree builder, one below the port's
       buffer and one below each of the 32 ``sg13g2_slgcp_1`` clock gates, 50
       ``sg13g2_buf_8`` balancing delays on the ungated registers' trunk, 16
       fanout-split ``sg13g2_buf_8``, one delay cell in front of one clock gate,
       and 226 trim ``sg13g2_buf_4`` from the tree step and 44 from the ECO at
       the leaves
   * - ``clk_core`` SRAMs
     - 8
     - a root ``sg13g2_buf_16`` at the port, one trunk ``sg13g2_buf_16`` for
       each of the four SRAM columns in a chain along the middle of the core,
       18 delay cells for the lead (``sg13g2_dlygate4sd1_1``,
       ``sg13g2_dlygate4sd3_1``, ``sg13g2_buf_2``), and a leaf ``sg13g2_buf_8``
       on the pin side of each SRAM, outside its keep-out
   * - ``clk_fabric`` registers
     - 96
     - 4, all ``sg13g2_buf_8``: the port's buffer, the tree builder's root,
       one of two fanout-split buffers and one of 16 leaves

The table is release 1.3's. Since release 1.4 the tree step also moves leaf
buffers, cuts wide leaves, upsizes tree buffers, delays subtrees and trims
leaves. On r35, whose tree step is that of r34's base, it moved 62 leaf
buffers, cut 38 leaves with 59 clones (29 were left whole for want of fanout
above them), upsized 70 tree buffers, delayed 8 subtrees (one of them at a
clock gate) and trimmed 122 leaves (runs/power_breakdown_r35.txt lists the
tree cells by type and level). Before routing the trim left 0.182 ns at the
slow corner, on estimated wires. Routed, the spread grew to 0.349 ns, and
the ECO upsized six tree buffers whose nets reached a sink at more than 145
ps and trimmed 129 leaves (Skew budget).

Insertion delay at the registers (ns, run r35):

==============  ========  =====================================  ==========
Clock           Corner    Minimum, mean, maximum                 Spread
==============  ========  =====================================  ==========
``clk_core``    slow      2.120, 2.190, 2.343                    0.223
``clk_core``    typical   1.324, 1.377, 1.462                    0.138
``clk_core``    fast      0.856, 0.923, 1.003                    0.147
``clk_fabric``  slow      0.536, 0.543, 0.549                    0.013
``clk_fabric``  typical   0.335, 0.340, 0.344                    0.009
``clk_fabric``  fast      0.225, 0.228, 0.231                    0.006
==============  ========  =====================================  ==========

Clock gates are not counted as sinks, and the SRAM pins are given in Memories.
The project's check-clock-skew reads sign-off's extraction without derates.

Clock gating
~~~~~~~~~~~~

Every clock gate is an ``sg13g2_slgcp_1`` behind the ``clock_gate`` wrapper,
with its test enable on ``scan_en``. Its enable is taken in the cycle before
the edge that it passes, and sign-off times it as a gating check at every
corner. The table gives the share of ``clk_core`` edges that each gate passes
on the sign-off workload (gate-level activity of run r20).

==============================================  =====  ==========  ===================================
Gate                                            Flops  Edges (%)   Enable
==============================================  =====  ==========  ===================================
``g_lane[0..2].u_norm_lane/g_gate[0..6]``       1,128  60 to 74    the stage's valid bit
``u_crossbar.g_capture[0..3]``                  128    48 to 49    the bank's read in the cycle before
``u_issue.u_residual_gate``                     80     12.2        ``fetch_capture``
``u_issue.u_next_gate``                         96     12.2        ``residual_ready``
``u_issue.u_table_gate``                        72     12.2        table stall released, or a start
``u_output_stage/u_datapath_gate``              527    0.8         a pixel in stages 1 to 7
``u_output_stage/u_settings_gate``              75     0.003       ``pass_start``, once a pass
``u_accumulate.u_old_gate``                     88     11.4        ``old_ready``, the read data of
                                                                   this unit's accumulator read
``u_stream_in.u_beat_gate``                     74     25.9        a beat that will be written
==============================================  =====  ==========  ===================================

The last three gates came with release 1.3, each for registers that held
their value in most cycles but were clocked in every one (design review, C2).
The registers of the accumulator and output-stage gates loaded under the
same enable before, through a multiplexer on their data input. The beat
registers loaded in every cycle, and since every memory port qualifies them
with ``write_valid``, they now hold the last written beat instead.
The 1,230 registers left on the free-running clock change in most cycles
(the sum tree's 557 toggle 0.30 times a cycle) or are few and small.

Skew budget
~~~~~~~~~~~

The registers of each clock must arrive within 300 ps of each other at every
corner. The stage budget that the pipeline was planned around (about 6.1 ns of
logic in a 7.5 ns cycle, see the design review, Budgets) counts 0.3 ns of skew
beside the 225 ps setup uncertainty, a scan flop's clock-to-output and setup,
and the 5% derate. Sign-off holds only the registers on port paths, to the
larger of 3% of the period and 500 ps from the mean since the block holds
SRAMs (0.5 ns for ``clk_core``, 0.6 ns for ``clk_fabric``). The 300 ps is
therefore the project's own limit, and it binds every register.
The trim before routing aims at 0.18 ns because the spread grows once the
design is routed (0.22 ns routed to 0.303 ns on r06, and 0.204 ns to 0.315 ns
on r22), and the ECO's trim on the extracted wires aims at 0.27 ns.

On release 1.3 almost all of the growth lay on a few nets above the leaves
that drive registers on both sides of the accumulator pair and detour round
it at up to 2.5 times their half perimeter, and one such net and the slew it
handed down gave the latest register 0.177 of its 0.193 ns. Leaf wire gave
about 1 ps. The growth can't be taken out at the tree step: cutting those
nets by clones moved 90 tree buffers off the tree builder's branch points and
made the latest register 0.26 ns later (trial x10), and the global routes
read the spread at 0.474 ns where routing gave 0.315 ns (trial x5). The ECO
therefore upsizes the tree buffers of those nets (``ECO_CLOCK_SLEW``) and
trims what is left on the extracted wires.

On r35 the tree step (that of r34's base) left 0.182 ns, and routing took the
spread to 0.349 ns. The ECO's first pass upsized six tree buffers whose nets
reached a sink at 155 to 265 ps and trimmed 121 leaves for skew. For the
register paths below ``ECO_SETUP_FLOOR`` it also trimmed seven capture leaves
and upsized one launch leaf's trim buffer to ``sg13g2_buf_8``, and it removed
no trim of the tree step. The second pass trimmed one more capture leaf, and
the third added one hold delay cell and changed no clock cell. The final
spread is 0.223 ns at the slow corner (0.138 ns typical, 0.147 ns fast), and
``make check-clock-skew`` reads 0.224 ns slow and 0.147 ns fast against its
limit of 0.300 ns. On r32 routing gave 0.295 ns, and the ECO upsized ten tree
buffers and trimmed four leaves for 0.227 ns. The routing decides how much
the ECO trims: trial y3, with r32's tree step on r31's placement, routed to
0.322 ns and took 44 trims, r29 routed to 0.343 ns and took 144, and r35
routed to 0.349 ns and took 121.

The ECO's own report (``6_0_eco.rpt``) gives the setup and hold that these
changes bought, at the slow corner for setup and the fast corner for hold:

==========================  ===============  ==========  ==========
Database (r35)              Setup (ns)       TNS (ns)    Hold (ns)
==========================  ===============  ==========  ==========
base, extracted             -0.571           -6.563      +0.013
pass 1, routed              -0.042           -0.225      +0.067
pass 2, routed              +0.110           0           +0.079
pass 3, routed (final)      +0.108           0           +0.082
==========================  ===============  ==========  ==========

Sign-off's own reading on r35 agrees: setup +0.108 ns at the slow corner,
hold +0.082 ns at the fast corner, a register spread of 0.224 ns, and the
``clk_core`` registers on port paths within 0.074 ns of the mean
(port_skew_ns, 0.077 ns on r32).

Port budgets
~~~~~~~~~~~~

Every port budget counts from the mean arrival at the registers of the port's
clock, not from the clock pin. The constraints take that mean from the built
tree at each corner (``at_mean_arrival`` of the sign-off helper that the SDC
sources), so a budget means the same at every corner and before and after the
tree. For an input with a budget of 3.0 ns, the data must arrive within 3.0 ns
of the edge as the block's registers see it, which leaves the block 7.5 - 3.0
= 4.5 ns less uncertainty for the path inside. The budgets of each mode are
listed in the integration notes, and the ports in the interface document.

Crossings
~~~~~~~~~

Two words cross between the clocks, each over a two-phase handshake whose
toggles pass through a two-stage ``sync_bit``, with the word held stable in a
holding register while its toggle is in flight. Sign-off's crossing check found
39 crossings on r10, each under a scheme that its configuration lists. In both
modes every path from one clock to the other is bounded
by ``set_max_delay 7.5 -ignore_clock_latency`` (one ``clk_core`` period, so the
word settles before its synchronised toggle announces it), and their hold
checks are false paths. The round trip is given in the interface document
(Crossings).

Resets
~~~~~~

Each reset pin enters a ``reset_sync`` of its own clock: two flops that sample
the pin as data, so the domain enters and leaves reset on the second edge after
the pin changes. With ``test_mode`` high the pin bypasses the two flops. The
minimum low times, and what a reset of one domain alone does, are in the
interface document (Resets).

* ``rst_core_n`` can change at any time. Its path to the synchroniser is bounded
  at 7.5 ns without clock latency and has no hold check.
* ``rst_fabric_n`` rises synchronously to ``clk_fabric``, like the bus reset of
  AHB-Lite. It also clears the bus slave's transfer-valid flag directly, so its
  paths are bounded at the 10 ns left of the period after the bus's own delay.

Floorplan
---------

.. image:: images/floorplan.png
   :alt: Floorplan of run r11, macros, pin ranges and channels

The picture is made by ``make floorplan-picture`` from the placed database of
the base flow of run r11, with the cells hidden. The cyan rulers give each
edge's pin span with its layer, and the gaps between macros in um.

Outline
~~~~~~~

The outline was fixed at RTL freeze from the netlist after scan replacement:

===========================================  =================================
Quantity                                     Value (run r10 floorplan)
===========================================  =================================
Cell area after scan replacement             521,445.9 um2
SRAM area, eight macros                      481,353.6 um2
Core area at 54%                             1,002,799.5 / 0.54 = 1,857,036 um2
Core at two to one                           1927.2 x 963.6 um
Core on the site grid (0.48 x 3.78 um)       1927.20 x 963.90 um, 4015 sites by 255 rows
Margin to the die                            21 sites (10.08 um) and 3 rows (11.34 um) a side
Die                                          1947.36 x 986.58 um
Utilization at the floorplan                 53.98%
Utilization routed                           60.01% (sign-off, r10)
===========================================  =================================

The core was first sized on the r05 netlist (1,002,700 um2, the figure in
``flow/config.mk``), and the r10 netlist lands at 53.98% of that core.
Utilization is judged at the floorplan after scan replacement, as the plan
fixed it. The routed figure adds the clock tree, repair and hold buffers
(633,418 um2 of cells on r10 against 521,446 um2 at the floorplan).

Macros
~~~~~~

The macros sit in two rows and one stacked pair, all placed by
``flow/macro_place.tcl`` from the core's corners and locked.

==============================  ==========  =========  ===================  ===================
Macros                          Orient      Pins face  x (um)               y (um)
==============================  ==========  =========  ===================  ===================
``g_bank[2]``, ``g_bank[0]``    R0 and MX   inward     10.50 to 427.14      856.46 to 975.24
                                                                            and 11.34 to 130.12
``g_bank[3]``, ``g_bank[1]``    R0 and MX   inward     467.46 to 884.10     the same
``g_delay[0]``, ``g_delay[1]``  R0 and MX   inward     924.42 to 1520.90    the same
``u_acc_coherent``              R0          south      1260.90 to 1857.38   573.29 to 692.07
``u_acc_phase``                 MX          north      1260.90 to 1857.38   294.51 to 413.29
==============================  ==========  =========  ===================  ===================

The SRAM pins all lie on one long edge, so the macros are placed only as R0 or
MX, with the pins facing the middle band. The band between the rows is 726.34
um tall (130.12 to 856.46 um), and the data flow runs along it from west to
east:

* The sample stream enters on the west edge. The write path, the bank capture
  registers and the crossbar sit between the pins of the four sample banks,
  which form the two western columns, so each bank's 32 read data bits reach
  their capture register within the band.
* The issue logic sits between the pins of the two delay RAMs in the third
  column, which it reads for every pixel.
* The lanes and sum trees fill the centre of the band.
* The accumulator pair sits at the east end, level with the middle of the band,
  its pins facing each other across a channel of 160 um that holds the
  accumulate logic. An 80 um channel was too narrow for the pins of two 256x48
  edges and the adders (design review, Budgets). A 320 um channel and pins
  facing outward were both tried on r06 and were worse.
* The output stage sits around the pair and in the 79.90 um strip east of it,
  ahead of the pixel stream pins, which are level with the pair.
* The north edge east of ``g_delay[0]`` is free of macros. It takes the bus,
  interrupt, scan and ``clk_fabric`` pins, with the register file and the
  crossings below them.

Channels, keep-outs and density
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

* Neighbouring macros in a row are 40 um apart (40.32 um on the placement
  grid). These channels are blocked for cells, because the placer would fill
  them with logic that the router can't reach between two macro edges.
* Every SRAM has a keep-out of 10 um (``MACRO_HALO``). Rows stop at the
  keep-outs, and row pieces shorter than 30 um are dropped.
* Global placement aims at a density of 0.60 (``PLACE_DENSITY``), a little over
  the 54% utilization, so that the cells spread over the whole band.

Pins
~~~~

================  ======  =============  ================================  =====
Edge              Layer   Range (um)     Ports                             Count
================  ======  =============  ================================  =====
west              Metal3  y 140.70 to    ``s_axis_*``, ``clk_core``,       70
                          846.30         ``rst_core_n``
east              Metal3  y 295.26 to    ``m_axis_*``                      34
                          691.74
north             Metal2  x 1531.68 to   ``ahb_*``, ``irq``, ``scan_*``,   95
                          1936.80        ``test_mode``, ``clk_fabric``,
                                         ``rst_fabric_n``
================  ======  =============  ================================  =====

``flow/pins.tcl`` gives each group a region found from the placed macros: on
the west edge the band between the two rows' keep-outs, on the east edge the
height of the accumulator pair, and on the north edge the stretch from
``g_delay[0]``'s keep-out to the core's east end. The pin placer then orders
the pins within each region, and the south edge has none. Ranges and counts
are those of run r10.

The west pins take 140.7 to 334.7 um for ``s_axis_tdata`` and about 474 to
487 um for the stream controls, which is level with the registers that take
them (the data registers lie at y 149 to 365 um, the control registers at y
467 to 509 um on r15). Almost all of each input path runs in x, from the
west edge to registers spread from x 74 to 1053 um, so a narrower band would
move no pin closer, and the band stays as it is.

Port buffers
~~~~~~~~~~~~

Every port that reaches a cell has a buffer of its own beside its pin, so
the chip top sees the same load and drive at each port whatever placement,
repair and routing do inside the block. ``flow/port_buffers.tcl`` finds the
ports by query once the pins are placed, before global placement, and puts
each buffer on the free sites nearest its pin, where it is fixed. An input
buffer takes every load of its port and an output buffer drives its port
alone. Each data, reset and control input's antenna diode is placed with
its buffer, in the site beside it on the pin's side, so that the stub runs
from the pin past the diode to the buffer. Legalised onto its buffer's site
at global routing instead, as up to release 1.4's first candidate, a diode of the
stream inputs landed 20 to 28 um beyond its buffer, since the buffers fill
the rows along the west edge, and three stubs routed at up to 11.0 fF (run
r31). The two clock ports get their diodes at global routing, since the tree
builder takes a second load on a clock port's net for a sink of its own and
stops on the dont-touch buffer.

==========================  ==================  ====================================
Ports                       Buffer              Pin capacitance of the buffer (slow)
==========================  ==================  ====================================
data, reset and control     ``sg13g2_buf_4``    3.46 fF
inputs
outputs                     ``sg13g2_buf_4``    drives the port and its 20 fF load
``clk_core``                ``sg13g2_buf_16``   15.92 fF, first cell of the tree
``clk_fabric``              ``sg13g2_buf_8``    8.00 fF, first cell of the tree
==========================  ==================  ====================================

The 25 inputs that reach no cell (``ahb_hwdata[31:13]``, ``ahb_hwdata[7:3]``
and ``ahb_htrans[0]``) get neither buffer nor diode. The stubs and the input
buffers are dont-touch. The output buffers are fixed but not dont-touch,
because repair stops with RSZ-3006 on a net that has a dont-touch load.

``check-port-boundary`` reads the final database with sign-off's slow
extraction and holds every port to these bounds:

* The port's pin and the buffer's pin on the stub are at most 40 um apart
  (x plus y). The core begins 10.08 um inside the west and east edges and
  11.34 um inside the north edge, and neighbouring buffers stack into the next
  rows and sites. The script looks no further than 40 um from the pin along
  either axis (``PORT_BUFFER_SEARCH``) and takes the nearest free place.
* The stub's wire is at most 10 fF at the slow corner. That is 40 um of
  Metal2 or Metal3 at sign-off's slow RC (0.19 and 0.20 fF/um) with its vias
  and the branch to the antenna diode.
* A data, reset or control input loads its driver with at most 20 fF: the
  buffer's 3.46 fF, the diode's 1.12 fF and the stub.

On run r35 the worst buffer lies 33.9 um from its pin (``s_axis_tdata[9]``),
the worst stub carries 7.1 fF and the worst input loads 11.8 fF
(``s_axis_tdata[43]``), and every output's stub is at most 5.1 fF
(``ahb_hrdata[16]``). On r32 these were 34.7 um, 7.9 fF, 12.6 fF and 6.1 fF.

Power grid
----------

One voltage domain, ``VDD`` and ``VSS``, feeds the cells and the SRAMs.
``flow/pdn.tcl`` builds two grids.

==========================  ===========  ===========  ====================  =================================
Shapes                      Layer        Width (um)   Pitch (um)            Placement
==========================  ===========  ===========  ====================  =================================
Cell rails                  Metal1       0.44         3.78 (row height)     along every row
Core straps                 TopMetal1    3.0          75.6 a net            vertical over the whole core,
                                                                            the first 13.6 um from the core's
                                                                            west edge, VDD and VSS alternating
                                                                            every 37.8 um
SRAM straps                 Metal5       2.0          15.0 a net            horizontal over each SRAM, offset
                                                                            5.0 um, VDD and VSS alternating
                                                                            every 7.5 um
==========================  ===========  ===========  ====================  =================================

Each crossing of a rail and a core strap carries a via stack from Metal1 to
TopMetal1, 3.0 x 0.44 um, with seven cuts on each of Via1 to Via4 and three on
TopVia1 (4,552 stacks, counted in the final database of r11). Over each SRAM the Metal5 straps join the SRAM's
Metal4 supply pins below through arrays of 24 Via4 cuts (``VDD!`` and
``VDDARRAY!`` to ``VDD``, ``VSS!`` to ``VSS``), and the TopMetal1 straps above
through three TopVia1 cuts at each crossing. On run r10 the grid has 25 ``VDD``
and 26 ``VSS`` straps, each 3.0 um wide and 964.34 um long, except the five
``VDD`` and six ``VSS`` straps east of x = 1530 um, which are 964.75 um long.
These straps are the block's supply pins. TopMetal2 is left to the chip.

Feed and IR drop
~~~~~~~~~~~~~~~~

The block is fed only where the chip's TopMetal2 straps cross its TopMetal1
straps. We take the chip's straps to run horizontally in ``VDD`` and ``VSS``
pairs every 140 um, ``VDD`` at 37.5 um from the die's south edge and ``VSS`` 70
um above each ``VDD`` strap. ``make power-sources`` (``scripts/power_sources.tcl``)
finds the crossings in the floorplan database and writes them into the
``[power]`` table of the sign-off configuration: 175 points on ``VDD`` (25
straps by 7 chip straps) and 182 on ``VSS`` (26 by 7).

Sign-off's static IR check on run r24 used the workload's average power at the
typical corner, 41.10 mW at 1.20 V, so about 34 mA through each rail:

==========  =========  ===========  ====================================================================
Rail        Worst      Average      Where
==========  =========  ===========  ====================================================================
``VDD``     2.23 mV    0.19 mV      ``clk_core_sram_root`` at (16.08, 838.65) um
``VSS``     0.67 mV    0.17 mV      ``clkbuf_leaf_55_port_buffer_clk_core_net_regs`` at (345.78, 600.71) um
==========  =========  ===========  ====================================================================

The worst drop is 0.19% of the supply on ``VDD`` and 0.06% on ``VSS``, against
the specification's 3%, of which the block's share is set in the integration
notes. Release 1.2 (r16) dropped 2.07 and 1.65 mV, at tree buffers near the
middle of the core. The worst ``VDD`` point is now the SRAM branch's root
buffer, an ``sg13g2_buf_16`` beside the ``clk_core`` pin at the west edge,
where the nearest feed points are far apart. The workload drew 41.10 mW on
r24, of which the clock network takes 8.64 mW, the registers 15.64 mW, the
logic 10.06 mW and the SRAMs 6.76 mW (runs/power_breakdown_r24.txt). The activity comes from a zero-delay
simulation, so glitch power is left out, and no dynamic drop was analysed.

Decoupling
~~~~~~~~~~

``flow/decap.tcl`` fills the free sites of every row with ``sg13g2_decap_8``
and ``sg13g2_decap_4`` before detailed routing, so that the router sees their
Metal1. Each gap takes as many of the wider cell as fit and then the narrower
one, and the rest of the gap, three sites at most, takes plain fillers after
routing. The ECO takes the decap out with the fillers, and puts it back before
it routes the nets that it changed. The kit gives no capacitance for these
cells, so ``make decap-capacitance`` (``scripts/decap_capacitance.sh``)
measures it in ngspice, from the kit's cell netlist and LV MOS models, as the
AC current at 1 MHz with each cell biased at its corner's supply.

==================  ==========  ==============  ================  ==============
Cell                Area (um2)  Slow, 1.08 V    Typical, 1.20 V   Fast, 1.32 V
==================  ==========  ==============  ================  ==============
``sg13g2_decap_4``  7.26        17.07 fF        17.92 fF          18.62 fF
``sg13g2_decap_8``  12.70       33.77 fF        35.47 fF          36.87 fF
==================  ==========  ==============  ================  ==============

Gate area times the oxide capacitance of the kit's model cards (2.24 nm for
NMOS, 1.97 nm for PMOS) gives 24.0 and 48.0 fF. The simulated figures are 74%
of that, since the model also counts poly depletion and the depth of the
inversion layer.

The need follows from the workload's power. At 41.10 mW (typical corner, run
r24) the block switches C_sw = P / (V^2 f) = 0.04110 / (1.2^2 x 133.33e6) =
214 pF a cycle, so it draws Q = C_sw V = 257 pC from the supply in every
cycle, 34 mA on average. Timing is signed off at the slow corner's 1.08 V,
10% under nominal, so no cell may see less. We assume that the chip's
regulation and package take half of that window and leave 5% (60 mV) to the
block. This split is our assumption, since the requirements fix only the slow
corner and the 3% static limit. The block claims 0.5% per rail of static drop
(the integration notes), 12 mV across both rails, which leaves dV = 48 mV (4%)
for the droop within one cycle. Held by the decap alone, the switched charge
asks for C_dec = C_sw (V / dV - 1) = 214 pF x 24 = 5.1 nF by charge sharing,
or Q / dV = 5.4 nF. Release 1.2 switched 274 pF and asked for 6.6 nF.

On run r24 (``make decap-report``, typical corner) the final database holds:

=====================================  ===========  ==========  ================
Decap                                  Cells        Area (um2)  Capacitance (pF)
=====================================  ===========  ==========  ================
``sg13g2_decap_8``                     44,303       562,684     1,571.7
``sg13g2_decap_4``                     7,962        57,785      142.7
total                                  52,265       620,469     1,714.3
within 50 um of a clock tree driver    37,004                   1,180.6
in the lanes' region                   14,458                   450.0
=====================================  ===========  ==========  ================

That is a third of the 5.1 nF. The smaller tree freed row sites, so the decap
grew by 2,882 cells against release 1.2's 49,383. After the decap, 60,216 um2
of plain fill is left in the rows (gaps of three sites or less). The clock tree's drivers lie
all over the core, so two thirds of the decap is within 50 um of one of them.

The need would take 1.8 mm2 of ``sg13g2_decap_8``, nearly the whole die
(1.92 mm2), so the decap cells hold only part of a cycle's charge. The rest
comes from the cells that do not switch in that cycle, the SRAM arrays, the
grid and the chip's own supply network within the cycle, and none of these is
measured here. The decap sits wherever the rows are free, so it surrounds the
clock tree and the lanes as it does the rest of the core. Placing it near
them first would matter only if it could not fill every free site.

No tool on this machine analyses dynamic drop. OpenROAD's
``analyze_power_grid`` solves the resistive grid for each instance's average
current, with neither capacitance, package inductance nor a current that
changes within the cycle. Its ``write_pg_spice``, whose netlist could have
driven a transient run in ngspice, wrote the resistors of ``VDD`` on r15's
final database and then stopped with ``map::at`` before the current sinks, in
both of two attempts. Dynamic drop is therefore not analysed, and the decap
rests on the charge estimate above.

Scan
----

Every register is a scan flop, swapped in by ``scan_replace`` right after the
floorplan (3,357 on r10), with its scan enable on ``scan_en``. Every clock gate
is an ``sg13g2_slgcp_1`` whose test enable is ``scan_en``, so the gates are
open while shifting. ``test_mode`` makes both reset pins bypass their
synchronisers. ``flow/scan_stitch.tcl`` stitches four chains after global
placement, when the flops have their places.

=====  ==============  ===========  ===================================  ==================================
Chain  Clock           Flops (r10)  Ports                                Flops
=====  ==============  ===========  ===================================  ==================================
0      ``clk_core``    1,086        ``scan_in[0]``, ``scan_out[0]``      western third of ``clk_core``
1      ``clk_core``    1,087        ``scan_in[1]``, ``scan_out[1]``      middle third of ``clk_core``
2      ``clk_core``    1,088        ``scan_in[2]``, ``scan_out[2]``      eastern third of ``clk_core``
3      ``clk_fabric``  96           ``scan_in[3]``, ``scan_out[3]``      every ``clk_fabric`` flop
=====  ==============  ===========  ===================================  ==================================

The stitch follows these rules:

* A chain holds the flops of one clock only, so no chain crosses clocks. A scan
  flop clocked from anything but the two clock ports stops the flow.
* The ``clk_core`` flops are sorted from west to east and cut into three strips
  of equal size. Within a strip, and within chain 3, the flops follow a
  serpentine over horizontal bands 40 um tall, from south to north, west to
  east in one band and back in the next.
* The first stage of a synchroniser is stitched straight into its own second
  stage and never ends a chain, so its output reaches no other flop or port
  (six pairs on r10 and r11).
* The last flop of each chain drives its ``scan_out`` port, in place of the
  RTL's tie-off.

Mode ``shift`` (``constraints/shift.sdc``) times the chains at 25 MHz: both
clocks at 40 ns, ``scan_en`` and ``test_mode`` held high, and the chain ports
given 10 ns each way from the mean arrival. The longest chain then takes 1,088
cycles, 43.5 us, to load. On r10 the shift mode met setup with +3.384 ns at the
slow corner and hold with +0.064 ns at the fast corner.
check-scan-shift shifted a pattern through all four chains of the r10 netlist.
No capture mode is constrained. Capture paths are the functional ones, which
mode ``func`` times with ``test_mode`` low.

Spare cells
-----------

The base layers carry spare cells, so that a later change of function can be
made in the metal and via layers alone. Such a change starts from the final
database of the release that it patches, which ``make signoff`` rebuilds from
the release's commit, and keeps its cells, pins and outline.

Kinds
~~~~~

A metal fix of this design most likely needs one of the changes below. Each
takes the cells in the right-hand column, so those are the kinds that every
site offers.

=======================================  ==========================================================
Change                                   Cells
=======================================  ==========================================================
a register bit with its load enable      scan flop, multiplexer in front of its D
a comparison against a count or address  XOR or XNOR for each bit, NAND, NOR, AOI or OAI to combine
a select between two sources             multiplexer
a counter bit                            scan flop, XOR, NAND
a polarity                               inverter, or XNOR where the polarity is itself a signal
a long net buffered again                buffer or inverter at four times the base drive
=======================================  ==========================================================

The flop is ``sg13g2_sdfrbpq_1``, the design's own register, so a spare
register times and scans like the rest. The two-input gates are
``sg13g2_nand2_1`` and ``sg13g2_nor2_1``, and the AOI and OAI
(``sg13g2_a21oi_1``, ``sg13g2_o21ai_1``) also serve as a NAND or NOR with one
input held. The drive cells are ``sg13g2_buf_4`` and ``sg13g2_inv_4``, which
carry 83 fF at 150 ps at the slow corner, about 300 um of Metal2 or Metal3
with a few loads.

Clusters and sites
~~~~~~~~~~~~~~~~~~

Every input of a spare is tied, and Liberty's fanout limit of 8 holds on tie
nets as on any other, so one pair of tie cells holds at most 16 inputs. The
mix above, with one cell of each kind, has 24 inputs, so each site holds two clusters, each in one row
with one tie cell of each polarity serving exactly eight inputs.

=======  ============================================================  ======  ==========
Cluster  Cells                                                         Inputs  Area (um2)
=======  ============================================================  ======  ==========
``a``    flop, ``mux2_1``, ``xor2_1``, ``xnor2_1``, ``nand2_1``,       16      157.8
         ``buf_4``, ``inv_4``, ``tielo``, ``tiehi``
``b``    flop, ``mux2_1``, ``a21oi_1``, ``o21ai_1``, ``nor2_1``,       16      121.6
         ``tielo``, ``tiehi``
=======  ============================================================  ======  ==========

A site therefore offers two flops and two multiplexers, and one cell of every
other kind, in 279.4 um2.

Every logic cell must have a spare of each kind within 150 um (x plus y) in
the final database. A fix then adds at most about 150 um of Metal2 or Metal3
to a net, 30 fF and under 0.2 ns at the slow corner for a ``_1`` driver, which
most paths of the 7.5 ns cycle can take. ``flow/spares.tcl`` places the sites
right after global placement, when the logic has its places and the tree and
repair have not yet begun:

* The core is cut into squares of 150 um (``SPARE_PITCH``). Every square that
  holds at least 10 logic cells (``SPARE_MIN_CELLS``) gets a site at the median
  of those cells.
* While some logic cell or SRAM signal pin is farther than 125 um
  (``SPARE_REACH``) from every site, a site is added at the farthest one. The
  SRAM pins stand for the read buffers and diodes that are placed beside them
  later. The 25 um below the limit is left to the length of a cluster (42 um),
  to legalisation and to the buffers that the tree and repair add.
* Each cluster takes the free row segment nearest its site, ``a`` in the site's
  row and ``b`` in the next, clear of fixed cells, the blocked channels and a
  band of 40 um (``PORT_BUFFER_SEARCH``) along the west and north edges, where
  the input ports' buffers and diodes take the sites nearest their pins. The
  clusters are locked there, and detailed placement moves the logic off them.

A site is named after the region whose cells are the most in its square, by
hierarchy: the three lanes, the sum tree, crossbar and issue, the accumulator
pair, the output stage, the stream input and the bus, crossing and reset logic.
Cells that synthesis or the flow left without a hierarchical name are counted
in the distances but not in the naming. Sites added for a far cell take that
cell's region, and those added for an SRAM pin count as unnamed. The
accumulator pair's own logic lies in squares that the output stage holds
most of. The final database of run r35 holds 117 sites, 1,872 cells and
32,692 um2, against 583,025 um2 of the other cells that are not decap or fill
(``make decap-report``). The farthest logic cell lies 137.22 um from the
nearest inverter (``_08181_``, without a hierarchical name). Release 1.4 had
115 sites, 1,840 cells and 32,133 um2, with its farthest cell 144.60 um from an
inverter (r32). No site is named after the stream input on r35: its cells lie
in squares that cells without a hierarchical name hold most of, and every one
of them has a spare of each kind within the 150 um, as the report shows for
every logic cell (r31 had one such site):

=====================================  =============
Region                                 Sites
=====================================  =============
lanes 0, 1 and 2                       20, 12 and 13
sum tree                               4
crossbar and issue                     5
output stage                           28
stream input                           0
bus, crossing and reset                2
no hierarchical name in the majority   33
total                                  117
=====================================  =============

Pins
~~~~

* Inputs are tied, the ``lo`` and ``hi`` nets of each cluster eight pins each,
  so that no spare pin switches and none needs a wire cut before it is used.
* Outputs are left unconnected. A fix connects an output to its new loads and
  moves each input from its tie net to its driver.
* The flop's clock is tied low, so it adds nothing to the tree or its power.
  Every leaf of the register tree already drives up to eight clock pins, so a
  fix clocks a spare flop from a leaf net with fewer than eight, or from the
  cluster's ``sg13g2_buf_4`` hung on the leaf's driving net.
* ``RESET_B`` is tied low, so the flop is held in reset and its output is a
  known 0 rather than its power-up state. A fix moves it to the reset net of
  its domain.
* ``SCE`` is tied low and ``SCD`` high. Spare flops are not stitched into the
  scan chains, because an unclocked flop would stop a chain. A fix that puts a
  spare flop to use leaves it out of the chains as well, unless it also
  restitches the chain in the metal, and the scan check counts it apart.

Every spare except the flops, and both tie nets of each cluster, are
dont-touch, so repair never resizes, buffers or removes them. The flops are
left free because the tree builder stops on a dont-touch flop (ODB-0370). Since
their clocks are tied, no timing path reaches them, and neither the tree
builder nor timing repair has reason to change them. ``make spares-report``
reads the final database and fails if any spare is missing, resized, moved off
its cluster or connected to anything but its tie nets. Its listing of the
clusters, kinds and distances is committed as ``views/howrah_pci_spares.rpt``,
the list that a metal fix starts from.

Tie cells
~~~~~~~~~

Synthesis maps every constant pin to a tie cell of its own. Release 1.3 held
4,255 of them, 30,880 um2, and 3,077 held the reset pin of a register without
reset, since every flop of the kit has one. Nothing in the kit asks for a tie
cell per pin. Its tie cells have no timing arc and drive a constant through a
single transistor, and the only limit that binds them is Liberty's fanout of
8. The flow gives one tie per pin only because that is what its tie repair
does by default. We share them:

* One tie cell drives at most 8 pins (``TIE_FANOUT``), within one square of
  40 um (``TIE_SQUARE``), so that no tie net runs farther than the nearest
  rows and none crosses a region.
* ``flow/tie_share.tcl`` groups the pins of each polarity by square after
  global placement, keeps one tie cell for each group at its median and
  deletes the rest. The spares' tie cells follow the same rule.

The synthesised netlist of r35's base (run r34) has 4,209 constant pins.
After the sharing, 864 tie cells hold them (124 low, 740 high), and the 3,345
deleted cells (24,277 um2) leave their row sites to the decap. Release 1.4
had 4,207 pins and kept 846 tie cells (r32).

Repair and ECO margins
----------------------

The flow estimates and extracts at sign-off's RC at each corner: capacitance
at 1.12 of nominal at the slow corner and 0.88 at the fast one, 20 ohm cuts,
and clock wires on Metal4 and Metal5. Its final report reads its own
extraction back at each corner with sign-off's scale, and on an ECO result
that gave sign-off's slack to the picosecond (-0.098 ns setup, -0.021 ns hold,
r09). Before, the flow's final setup read +0.14 ns where sign-off read
-0.217 ns (r08), so the remaining gaps are those between each stage's estimate
and the routed, extracted block. Each margin covers the gap measured on the
base of r09 (slow corner).

========================  ========  =============================================================
Setting                   Value     Gap it covers
========================  ========  =============================================================
``SETUP_SLACK_MARGIN``    0.3 ns    setup -0.05 ns after the tree's repair and -0.268 ns
                                    extracted, 0.22 ns worse
``HOLD_SLACK_MARGIN``     0.08 ns   hold +0.08 ns after the tree's repair and +0.148 ns
                                    extracted; kept from r05, where the flow's hold read 0.01 ns
                                    better than sign-off's
``SRAM_HOLD_MARGIN``      0.15 ns   SRAM input hold missed by up to 0.132 ns when the clock
                                    estimate put the SRAM lead 0.25 ns high (exp1 of r09)
``SLEW_MARGIN``,          20%       kept from r05; the global-route estimate read setup 0.48 ns
``CAP_MARGIN``                      worse than the extraction (-0.75 against -0.268 ns)
``ECO_SETUP_MARGIN``      0.1 ns    a pass's routing moved setup by 0.045 ns (+0.075 repaired,
                                    +0.030 routed), and by 0.15 ns where pin swaps rerouted a net
                                    round the accumulators (eco_inc3 of r09)
``ECO_HOLD_MARGIN``       0.08 ns   a pass's routing moved hold by 0.033 ns (+0.052 repaired,
                                    +0.019 routed, exp1 of r09); 0.05 ns until the output
                                    stage's settings got their own clock gate, which left
                                    +0.052 ns routed (r20)
``ECO_SETUP_FLOOR``       0.085 ns  release 1.3's setup of +0.084 ns, which trial x9 fell
                                    below (+0.080 ns)
``ECO_HOLD_FLOOR``        0.08 ns   release 1.3's hold of +0.079 ns, which trial y1 fell below
                                    (+0.067 ns) once its first pass had changed the clock
``ECO_SLEW_MARGIN``,      10%,      kept from r07; the SRAM read data pins now drive a stub of
``ECO_CAP_MARGIN``        30%       at most 9.5 fF, so no routed net is near a limit
``CLOCK_SKEW_TARGET``     0.18 ns   a 0.22 ns target routed to a 0.303 ns spread (r06)
``MIN_BUFFER_CHAIN``      3         26 repair buffers in series on a lane side path, 3 ns (r06)
========================  ========  =============================================================

The ECO repairs only a block that misses a limit, so the margins decide how far
a pass repairs and never start one. Setup below ``ECO_SETUP_FLOOR`` and hold
below ``ECO_HOLD_FLOOR`` at any corner count as misses, so that a release
keeps the margins of the one before it. A pass that routed within its margin
leaves the next pass nothing to change. A round stops after three passes,
because a fourth pass crashed OpenROAD in a rebuffer move (r34).

Some register paths can't be repaired by cells. The lanes' rotate path to
``phasor_q`` takes 6.86 ns from clock to data in cells that the kit offers in
one or two sizes, and on r34's base its launch leaf, trimmed at the tree step
on estimated wires, routed among the latest registers, so the 5% derate on the
two long branches below the root left 0.30 ns of skew against the path and
-0.159 ns of slack. For each register endpoint below ``ECO_SETUP_FLOOR`` a pass
therefore also changes the clock, within the skew target:

* the capture leaf gets a trim buffer, where its registers stay below the
  latest one after 0.2 ns;
* the launch leaf loses the tree step's trim buffer, where its earliest
  register stays within ``ECO_SKEW_TARGET`` of the latest one after 0.2 ns, or
  else has that buffer upsized to ``sg13g2_buf_8`` (about 0.08 ns), where it
  stays within the target after 0.1 ns.

Either change is made only where the leaf's registers keep
``ECO_SETUP_FLOOR`` plus the move on their other side, and the pass's hold
repair follows.
