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
their pipeline, the memories, the clocks, the floorplan and the power grid.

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
