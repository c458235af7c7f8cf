Howrah-PCI interface
====================

This document specifies what is seen at the ports and registers of
``howrah_pci``, fully enough to verify the block from outside. The arithmetic
that turns samples into pixel values is given in the specification, and the
reference model follows it bit for bit.

Ports
-----

Every input is driven by ``sg13g2_buf_4`` and every output loads 20 fF. Port
budgets count from the mean clock arrival at the registers.

=====================  ===  =====  ==========  ======  =====================================
Port                   Dir  Width  Clock       Edge    Function
=====================  ===  =====  ==========  ======  =====================================
``clk_core``           in   1      --          west    compute clock, 7.5 ns
``rst_core_n``         in   1      async       west    compute domain reset, active low
``clk_fabric``         in   1      --          north   fabric clock, 20 ns
``rst_fabric_n``       in   1      clk_fabric  north   fabric domain reset, active low
``s_axis_tdata``       in   64     clk_core    west    sample stream data
``s_axis_tvalid``      in   1      clk_core    west    sample stream valid
``s_axis_tuser``       in   1      clk_core    west    first beat of a tile
``s_axis_tlast``       in   1      clk_core    west    last beat of the table or an event
``s_axis_tready``      out  1      clk_core    west    sample stream ready, from a register
``m_axis_tdata``       out  32     clk_core    east    pixel stream data
``m_axis_tvalid``      out  1      clk_core    east    pixel stream valid
``m_axis_tlast``       out  1      clk_core    east    pixel 255 of a tile
``ahb_hsel``           in   1      clk_fabric  north   slave select
``ahb_haddr``          in   8      clk_fabric  north   byte address
``ahb_htrans``         in   2      clk_fabric  north   transfer type
``ahb_hwrite``         in   1      clk_fabric  north   write
``ahb_hsize``          in   3      clk_fabric  north   transfer size
``ahb_hwdata``         in   32     clk_fabric  north   write data
``ahb_hready``         in   1      clk_fabric  north   bus ready
``ahb_hreadyout``      out  1      clk_fabric  north   slave ready
``ahb_hrdata``         out  32     clk_fabric  north   read data
``ahb_hresp``          out  1      clk_fabric  north   error response
``irq``                out  1      clk_fabric  north   interrupt, active high, from a register
``scan_en``            in   1      --          north   scan shift enable, 0 in use
``test_mode``          in   1      --          north   reset bypass for scan, 0 in use
``scan_in``            in   4      shift       north   scan chain inputs
``scan_out``           out  4      shift       north   scan chain outputs
=====================  ===  =====  ==========  ======  =====================================

The AHB-Lite ports have 10 ns of budget each way. The sample stream inputs and
``s_axis_tready`` have 3.0 ns, and the pixel stream outputs 3.4 ns.

Sample stream
-------------

A beat is taken in a cycle in which ``s_axis_tvalid`` and ``s_axis_tready`` are
both high. A tile is a delay table of 512 beats followed by 16 events of 512
beats. ``s_axis_tuser`` marks the first beat of the tile, and ``s_axis_tlast``
the last beat of the table and of each event.

=============  ====================================================================
Beat           Contents
=============  ====================================================================
Table 2p + k   residuals of elements 8k to 8k+7 of pixel p, element 8k+j in bits
               5j+4 to 5j (5 bits unsigned); bits 63:40 are ignored
Event 32r + j  samples 2j (bits 31:0) and 2j+1 (bits 63:32) of element r, each
               {Q[15:0], I[15:0]}, two's complement
=============  ====================================================================

Event ``e`` is the transmit on element ``e``. A residual sum
``res(p, e) + res(p, r)`` selects the sample that element ``r`` contributes to
pixel ``p`` in event ``e``.

``s_axis_tready`` is low after a reset of the compute domain until the compute
domain has taken the second control word since the reset (see Resets). It then
stays high during loading, falls in the cycle after the last beat of each event
is taken, and rises again once the engine has read all of that event's samples.
It stays low for the cycles that issue the event's reads plus 5, which makes
1,029 cycles with four lanes and no bank conflicts.

Framing and errors
~~~~~~~~~~~~~~~~~~

The block counts beats and follows the counts, whatever ``s_axis_tlast`` says.
After a reset of the compute domain, and after the last beat of event 15, it
expects the first beat of a tile.

* A beat with ``s_axis_tuser`` high always starts a new tile as table beat 0.
  If it comes anywhere but at the expected start, the frame error count
  advances by one and the tile in progress is dropped.
* A beat with ``s_axis_tuser`` low, taken while a tile start is expected, is
  discarded, and the frame error count advances by one.
* For every beat that is not discarded, ``s_axis_tlast`` must equal whether the
  beat is the 512th of its table or event. Otherwise the tlast error count
  advances by one. A beat can advance both counts.

Each count is 8 bits and wraps. Both are sent to the fabric domain in the
status word and raise interrupts there.

Pixel stream
------------

After the 16th event of a tile, the block sends the tile's 256 pixels on
consecutive cycles, pixel 0 first, with ``m_axis_tvalid`` high. There is no
ready, and the receiver must take every beat. ``m_axis_tlast`` is high with
pixel 255. While ``m_axis_tvalid`` is low, ``m_axis_tdata`` and
``m_axis_tlast`` are 0.

=========  ============================================================
Bits       Contents
=========  ============================================================
15:0       pixel value, unsigned, as the specification's arithmetic gives
23:16      pixel index
31:24      tile number: tiles sent since the compute domain's reset, mod 256
=========  ============================================================

The mode and shift used for a tile's pixels are those of the control word
present when the tile's first beat was taken. The output pass overlaps the next
tile's delay table and first event, which can use other settings.

Registers
---------

The registers sit in the ``clk_fabric`` domain. Accesses are 32 bits wide
(``ahb_hsize`` = 2) at word-aligned addresses. OKAY responses have no wait
states, except the one after a fabric reset (see Resets). Writes take effect at
the end of the data phase, and a read in the next transfer returns the new
value.

=======  ===============  ======  =======  =============================================
Offset   Name             Access  Reset    Fields
=======  ===============  ======  =======  =============================================
0x00     ``CTRL``         RW      0        [1:0] MODE, [12:8] SHIFT
0x04     ``STATUS``       RO      0        [7:0] TILES, [15:8] FRAME_ERRORS,
                                           [23:16] TLAST_ERRORS
0x08     ``IRQ_STATUS``   RW1C    0        [0] TILE_DONE, [1] FRAME_ERROR,
                                           [2] TLAST_ERROR
0x0C     ``IRQ_ENABLE``   RW      0        [2:0], one enable for each IRQ_STATUS bit
0x10     ``ID``           RO      see      0x48504349
=======  ===============  ======  =======  =============================================

Fields not listed read as 0 and ignore writes. An access to any other offset,
with another size, or at an unaligned address gets the two-cycle ERROR response
(``ahb_hreadyout`` low and ``ahb_hresp`` high, then both high) and changes
nothing. ``ahb_hrdata`` is 0 except in the data phase of a read with an OKAY
response.

``STATUS`` holds the three counts from the latest status word. An IRQ_STATUS
bit is set when a status word that is not a baseline (see Crossings) carries a
count that differs from the word before it. ``irq`` is the OR of the IRQ_STATUS
bits whose IRQ_ENABLE bit is set, registered once.

Crossings
---------

Two words cross between the domains, each over a continuous two-phase
handshake that sends a new word as soon as the previous one is acknowledged.

* The control word (``CTRL`` MODE and SHIFT) goes to the compute domain. The
  compute domain takes MODE and SHIFT for a tile at its first beat.
* The status word (the three counts, and a mark on the first word after a
  compute domain reset) goes to the fabric domain.

A word in flight sits in a holding register that its sender's reset does not
clear, and the holding register is not loaded while its sender is in reset.
Each load also stores the request value that it sends. The receiver
acknowledges every change of the request, but takes a word only where that
stored value equals the request it has synchronised. The request drop that a
sender's reset causes therefore carries no word, and never counts as a first
or second word or as a baseline. A round trip takes at most 3 cycles of each
clock, and one more of each where a synchroniser resolves late.

The fabric domain treats as a baseline the first and second status words after
its own reset and every word with the mark. A baseline word updates
``STATUS`` and sets no IRQ_STATUS bit.

Resets
------

Both resets are active low and both clocks must run while a reset is low.
Either clock can stop outside reset. Words in flight wait for it. The compute
domain's minimum covers three fabric edges after its synchroniser, so the
fabric has seen the request change that the reset causes before the status
holding register is loaded again.

================  ====================  ==============================================
Reset             Minimum low time      Synchronisation
================  ====================  ==============================================
``rst_core_n``    12 ``clk_core``       asserted and released on the second clk_core
                  cycles                edge after the pin changes
``rst_fabric_n``  4 ``clk_fabric``      the same on clk_fabric; the pin must rise
                  cycles                synchronously to clk_fabric, as the bus's
                                        reset does, and also resets the bus master
================  ====================  ==============================================

With ``test_mode`` high the pins reach the registers directly.

A reset of the compute domain alone:

* clears all sequencing, the framing state, the counts and the tile number,
  and the pipelines' valid bits; the memories keep their contents, which no
  later result uses before they are written again;
* drops ``s_axis_tready`` and ``m_axis_tvalid``. A pass that is cut ends
  without ``m_axis_tlast``, and the next tile's pixels restart at pixel 0 with
  tile number 0;
* raises no interrupt. The next status word carries the mark and is a
  baseline;
* keeps ``s_axis_tready`` low until the compute domain has taken the second
  control word after the reset. That word is loaded after the release, so the
  first tile uses the ``CTRL`` that is current when its first beat is taken,
  or the reset value where a fabric reset came in between.

A reset of the fabric domain alone:

* returns every register and ``irq`` to its reset value. The reset ``CTRL``
  reaches the compute domain with the next words, and tiles already started
  keep their settings;
* keeps ``ahb_hreadyout`` high while ``rst_fabric_n`` is low, as AHB-Lite
  requires during reset. The pin clears the valid flag of a transfer in its
  data phase, so no transfer from before the reset is replayed;
* keeps the address phase of a transfer in registers outside the reset. A
  transfer whose address phase is sampled at the first ``clk_fabric`` edge
  after the pin rises gets one wait state, while the fabric logic leaves
  reset, and then completes. One sampled at the second edge gets none;
* raises no interrupt, since the first two status words after it are a
  baseline. ``STATUS`` reads 0 until the first status word arrives, which is
  the word that the compute domain held during the reset, with the counts from
  about the start of the reset, and the second word, which is current, arrives
  within two round trips of the release.

Where requests meet
-------------------

=============================================  =======================================
Case                                           Outcome
=============================================  =======================================
IRQ_STATUS write of 1 and a new event on the   the bit is set
same bit in one cycle
CTRL written while a control word is in        the new value goes in the next word
flight
CTRL written twice before a tile starts        the tile uses the value of the latest
                                               word the compute domain has taken
Two errors of one kind in consecutive cycles   the count advances by two
Accumulator read and write in one cycle        never happens; pixels in flight are
                                               four or more cycles apart
Output pass and the next tile's event 0        event 0's compute waits until the pass
                                               has read pixel 255
Sample bank read and write                     never meet: loading and compute
                                               alternate
Delay RAM read and write                       meet only when a restart beat comes
                                               while pixel 0 of an event is fetched;
                                               the write wins, and pixel 0 is fetched
                                               again at the next event start
=============================================  =======================================
