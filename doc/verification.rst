Verification
============

The top-level testbench checks the block from its ports against the reference
model. The model is written from the specification in Python and fixes every
truncation. The generator ``tests/cases/gen_cases.py`` feeds the model the same
beats that the bench sends and writes the expected ``m_axis_tdata`` words and
status counts next to the stimulus. The bench compares every pixel bit for bit.

Bench runs
----------

====================  ============================================================
Run                   What it covers
====================  ============================================================
``workload``          back-to-back tiles with ``s_axis_tvalid`` always high, a
                      conflict-free table with each group of four elements in one
                      bank, transmit residuals that differ in every event, mode and
                      shift changed between tiles; prints ``FIGURE tile_cycles``
                      and ``FIGURE lanes``
``conflicts``         all 16 reads of every pixel in one bank
``extremes``          zero, full-scale and -32768 samples, with gaps in the stream
``modes``             modes 0 to 3 and shifts 0, 1, 19 and 31
``errors``            misplaced tlast, tuser in mid-tile, beats before a tile start,
                      errors in consecutive cycles, a tile cut after ten events
``registers``         every register, W1C with set winning, ERROR responses, a bus
                      with another slave's wait states, repeated errors after clears
``resets``            each reset alone and both together at the minimum length and
                      longer, from a random start state, in mid-traffic, a compute
                      reset landing on pixel 255, bus accesses and a tile offered in
                      the first cycle after a reset, irq after odd and even tiles
``transfer_fabric``   a fabric reset in each cycle of a control-word transfer
``transfer_core``     a compute reset in each cycle of a control-word transfer
``control_replaced``  a compute reset of 30 to 40 cycles with CTRL rewritten during
                      it and a tile waiting from its start, and a fabric reset whose
                      pin falls from 20 ns before to 80 ns after the compute release
                      in steps of 5 ns, one step per trial
``bus_reset``         six fabric resets with ``irq`` high, with the bus idle and with
                      a read, a write or either cycle of an ERROR response in flight
                      when the pin falls, then transfers at the first and the second
                      edge after the release
====================  ============================================================

The eleven runs take about 13 s of simulation together in Verilator under the
sign-off tool (its bench check on commit 6b0bf53, ``rtl_simulation_s`` 12.9).
With three lanes the workload measures 33,635 cycles for one conflict-free tile,
which scales to 28,174 cycles at four lanes against the goal of 29,600.

The bench's AHB-Lite monitor follows every transfer. While ``rst_fabric_n`` is
low, ``ahb_hreadyout`` must be high at both ``clk_fabric`` edges, as the AMBA
AHB protocol specification requires of a slave in reset (section 7.1.2), and
``ahb_hresp`` and ``ahb_hrdata`` must be 0, because the pin clears the transfer
in flight. ``irq`` must be low for as long as the fabric domain is in reset,
which the monitor follows through a copy of the two-stage synchroniser. A
transfer whose address phase is taken at the first edge after the pin rises
must get exactly one wait state, and every other OKAY transfer none. Outside a
data phase of the block ``ahb_hreadyout`` must be high.

In ``control_replaced`` the tile must use the written CTRL, or the reset value
where the fabric reset cleared CTRL first, and never the word that the compute
domain took before its reset. The generator checks that this word gives other
pixels than the two allowed ones (it changes 253 and 249 of the 256). On
a0f72b7 the 15 trials up to 50 ns used the reset value and the six after them
the written CTRL. ``s_axis_tready`` rose 172 to 254 ns after the compute release
where the reset value was used, and 112 to 119 ns where the written CTRL was.

Both runs were also run, with this bench and these case files, on the RTL of
release 1.4 (a992f50) in a copy outside the repository:

- ``bus_reset`` fails from its start, with ``ahb_hreadyout`` low in the two
  cycles after each release and, at each of its six resets, while the pin is
  low.
- ``control_replaced`` fails on the same monitor lines, and in its fifth trial
  also on the pixels, before the bench stops at 20 errors. With a0f72b7's bus
  slave and release 1.4's crossings it fails in ten of its 21 trials (the pin
  falling from 0 to 35 ns and at 45 and 50 ns). ``s_axis_tready`` rose 52 to
  97 ns after the compute release, and the tile used the word taken before the
  reset, with pixel 0 at 21,392 where the written CTRL gives 26,096 and the
  reset value 65,535.

``LANES`` is a constant of the package, and the bench may not override
parameters, so the sign-off runs cover three lanes only. With ``LANES`` set to
4 in a copy, both runs pass on a0f72b7, and ``control_replaced`` fails in the
same ten trials with release 1.4's crossings.

Assertions in the RTL check that no accumulator read meets a write, that no
sample bank is read and written in one cycle, and that the arbiter grants each
of a pixel's 16 reads exactly once and at most one read per bank. They are
armed by the first clock edge that sees the reset, because a random start
state means nothing before then.

Mutants
-------

The sign-off mutant check passes. On commit 6b0bf53 it caught 28 of 30 drawn
mutants and 16 of 20 in control logic. Six drawn mutants survive, and each was
read against the RTL:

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
``cdc`` holding register loaded while    in RTL simulation the core still takes each
waiting instead of when sending          CTRL value whole, at most one word earlier
                                         or later, which the ports cannot tell
                                         apart. On silicon the word could change
                                         while the core samples it.
                                         ``check-cdc-hold`` catches it
=======================================  ===========================================

The last one, survivor 108 in the r08 and r11 sign-off reports, is a real weakness of
the sign-off bench, and sign-off's mutant check still counts it as a survivor.
The crossing check (scheme ``qualified``) judges only that the capture enable
comes from a synchroniser, not that the holding register stays stable while its
word is in flight. The mutant check simulates a flattened netlist that has no
crossing hierarchy, and the design check fails a bench that reaches inside the
design (``bench/inside``), whether by hierarchical names or by ``bind``, so the
sign-off bench cannot see the holding registers.

``make check-cdc-hold`` covers the mutation instead. It builds the sign-off
bench with a checker bound into module ``cdc`` and runs every bench run.
The checker follows the interface document (Crossings): each holding register
keeps its word from the edge that toggles the request until the synchronised
acknowledgement matches the request again, and is not loaded while its sender
is in reset. A run fails on such a change, on a bench failure, or when either
checker reports no word sent. The sign-off faults check plants the same
mutation in every run (``tests/faults/cdc_hold_load.patch``). Applied by hand
to a copy of commit 6b0bf53, it failed each of the eleven runs with ``control
holding register changed``.

Own checks
----------

``make check-own`` runs the checks that the sign-off tool does not make, and
``make signoff`` adds the floorplan and constraint checks on the final
database. Once that database exists, the stage-balance check times it with
sign-off's extraction at the slow corner, and the skew check times each corner
with sign-off's extraction of that corner (``make final-parasitics``). A
missing extraction, or one that covers a driver only in part and so belongs to
another database, fails the check.

The stage-balance check finds the registers of each stage by rule, from the
generate and register names of the two units (``g_vector[k]`` is vectoring
stage k, loaded in sample cycle k + 3, for example). Every part of both
pipelines must match some register, and every covered cycle must hold
registers. Other registers of the two units, such as the pass settings, belong
to no stage and are only counted, so a rename among them does not fail the
check.

Each check has a planted fault in the sign-off configuration. The sign-off
faults check plants it in a copy of the project and requires the check to pass
on a clean copy and to fail on the altered one with the message given. The
faults of the stage-balance, skew and port boundary checks extract the
parasitics afresh in the copy and take over a minute, and the strict antenna
check's fault runs the deck on a clean copy and on the altered one (about
seven minutes each), so these are planted
only in a release run. The others are planted in every sign-off run.

====================  ==========================================  ==============================
Target                Check                                       Planted fault
====================  ==========================================  ==============================
check-stages          worst path of every covered stage at        clk_core constrained at
                      least 4.5 ns at the slow corner             12.5 ns; rotation registers
                                                                  renamed
check-fanout          direction, select and stall registers       loads of one vectoring
                      drive at most 16 loads, counted through     direction copy moved to its
                      buffers                                     neighbour
check-latency         sample path and output path at most 13      lane sums three cycles later
                      cycles
check-scan-shift      a pattern through each of the four chains   scan enable of one flop tied
                      of the netlist                              low
check-four-state      no control output unknown after reset, in   interrupt status and enable
                      Icarus                                      without reset
check-clock-skew      register skew and the SRAM clock lead at    50 kΩ at the driver of the
                      both corners                                clock net with the most
                                                                  registers (slow SPEF)
check-floorplan       utilization, outline, keep-outs, pin        sample bank 2 mirrored
                      sides, orientation, chains and routing
                      layers
check-constraints     each SDC read without error and nothing     pixel stream output delays
                      unconstrained                               removed
check-cdc-hold        both crossing holding registers stable      control holding register
                      from the sent toggle to its                 loaded while its toggle is in
                      acknowledgement, in every bench run         flight (mutant 108)
check-port-boundary   one buffer on each signal port net          input buffer of
                      (antenna diodes aside), at most 40 um from  s_axis_tdata[13] moved 200 um
                      the pin, stub wire at most 10 fF and data   into the core
                      input load at most 20 fF (slow SPEF)
check-antenna-strict  the kit's antenna deck, made stricter at    the 384 SRAM input diodes
                      run time, on the final GDS: a net is        deleted from the final GDS
                      protected on a layer only where diffusion
                      joins it by that layer; ratio at most 220
decap-report          decap cells counted in the final database   every decap cell removed from
                      with their capacitance; fails without any   the final database
decap-capacitance     each decap cell's capacitance measured in   sg13g2_decap_8's transistors
                      ngspice at three corners; fails on a        removed from a copy of the
                      missing tool, file or result                kit's cell netlist
power-breakdown       sign-off's power split by group; every      the clock gates' activity
                      group equal to sign-off's figure; no spare  removed from the copy's
                      pin toggles on the workload                 workload activity
spares-report         every spare cluster complete, on its own    one spare nand resized to
                      ties and locked in one row segment; every   sg13g2_nand2_2 in the final
                      logic cell within 150 um of a spare of      database
                      each kind
clock-nets            every clock pin of both trees within 150    one register leaf of clk_core
                      ps at the slow corner and 120 ps at         driven by sg13g2_buf_1
                      typical (sign-off's extraction); nets
                      above the leaves listed against it
====================  ==========================================  ==============================

The port boundary check reads the final database and sign-off's slow
extraction. An input that reaches no cell passes only when its net has neither
wire nor load. A placed database can be checked for buffers and distance alone
with ``PORT_BOUNDARY_ODB=... SLOW_SPEF= PORT_BOUNDARY_PLACED=1``, and the check
then says that capacitance was not checked. Release 1.1's final database (r15)
places the stream buffers up to 1 mm from their pins and fails the check on 132
ports, for example::

  FAIL  s_axis_tdata[13]: pin to buffer 883.4 um (at most 30), stub wire 240.0 fF (at most 10), input load 243.2 fF (at most 20)
  FAIL  clk_core: reaches 3 cells besides diodes (one buffer), stub wire 121.3 fF (at most 10)

(That run used a distance bound of 30 um, since raised to 40 um.)

On run r16, the first build with the port buffers, the check passes on every
port: the worst buffer lies 29.4 um from its pin, the worst stub carries
9.4 fF and the worst input loads 14.1 fF.

Its planted fault moves a buffer in the routed database, which leaves the net
open. Sign-off's parasitics check then fails in the copy, so the fault runs the
port check after ``make final-parasitics`` whatever its status. Applied to a
copy of r16's final database, it failed the check with ``FAIL
s_axis_tdata[13]: pin to buffer 225.0 um (at most 40)``.

``make signoff`` also runs ``make decap-report``, which counts the decap in
the final database and its capacitance from ``make decap-capacitance`` (an
ngspice run on the kit's models). The report fails on a database without decap
cells; release 1.1's final database (r15) is the input on which it was first
seen to fail, and its planted fault removes every decap cell from the final
database (``tests/faults/stripped_decap.tcl``). Applied to a copy of r18's
final database, it removed 49,383 cells and the report stopped with
``decap_report: no sg13g2_decap_* cells``. The capacitance script fails on a
missing ngspice, a missing model file, a model library without the cells'
devices, or a result it cannot read, each tried once by hand. Its planted
fault (``tests/faults/open_decap_cell.sh``, in every sign-off run) writes a
copy of the kit's cell netlist under build/ in which ``sg13g2_decap_8`` keeps
its ports but has lost its two transistors, and the script reads that copy
through ``CELL_NETLIST``. Run on its own in a clone of the project with
``signoff run --only faults``, the fault was caught: the clean copy measured
every cell, and the altered one stopped with ``no capacitance for
sg13g2_decap_8 at the typical corner`` (it read ``-0``). In run r28-release-main,
the release bars with the configuration of commit fc56552 on a copy of r28's
build, it was one of 15 faults caught.

The strict antenna check runs only in ``make signoff`` (about seven minutes on
three threads). Its edits to the kit's deck are those given in the sign-off
tool's help on closing (ihp-sg13g2); the check stops if any of them no longer
applies to the kit's deck. A cumulative ratio up to 220 against the deck's 200
may stand, as that help allows. The final GDS of r11, release 1.0, is the input
on which it was first seen to fail (runs/release_1_0.rst), and the final GDS of
r15, release 1.1, passes it (runs/release_1_1.rst). Its planted fault lists the
SRAM input diodes of the final database (``tests/faults/stripped_sram_diodes.tcl``)
and deletes those cells from the final GDS (``tests/faults/strip_gds_cells.py``,
which fails unless it finds each one exactly once). On a copy of r18's GDS it
deleted all 384, and the check failed on 24 gates of SRAM inputs, with ratios
from 242.8 to 697.3 (two more, at 214.1, stood within 220).

Both faults were caught in run r18-release-2, a ``make release`` with the
configuration of commit 32aca47 on r18's build: SIGNOFF PASS, 13 of 13 faults
(22 minutes; the faults check took 811 s).

``make signoff`` also runs ``make power-breakdown``, which reads the final
database with sign-off's typical extraction, the workload's activity and the
port loads of sign-off's own power step, and splits the power by group. It
fails unless the total, the clock network, the registers, the SRAMs and the
rest each equal sign-off's figure of the same database (whose digest must be
among the report's inputs) and every instance equals sign-off's per-instance
table. On a missing report, a report without its power section, a missing
Liberty model and the slow extraction in place of the typical one it failed,
each tried once on r18's build. Its planted fault
(``tests/faults/truncated_activity.tcl``, release only) removes the activity
lines of the clock gates from the breakdown's copy of sign-off's activity
(``build/power/signoff``, which ``make power-breakdown`` refreshes from
sign-off's folder when that holds the files), and the breakdown then stops
with ``power_breakdown: 128 pins have no activity from ...`` on r27's build
(116 on r18's).

``make spares-report`` (part of ``make check-own``) holds the spare cells of
the layout database to their own table of roles, cells and tie polarities,
without reading the flow script that places them. It fails when a spare is
missing, on another master, out of its cluster's abutting locked row segment,
on a net other than its cluster's tie net of the right polarity, or loaded at
an output, when a tie net has a pin outside its cluster or more than 8 loads,
when a spare supply pin is open, when the clusters of a site are neither in
neighbouring rows nor side by side, when a logic cell lies more than 150 um
(x plus y, cell centres) from every spare of some kind, and when the database
holds no spare. Logic cells are the core cells other than spares, ties,
decap, fill and antenna diodes. The listing, with each cluster's place, each
kind's count and area and the farthest logic cell of each region from each
kind, goes to ``build/checks/spares/spares.rpt``, which ``make views`` copies
to ``howrah_pci_spares.rpt``. Its planted fault
(``tests/faults/resized_spare.tcl``) swaps the first spare nand by name for
``sg13g2_nand2_2``. On a copy of the global placement database of trial x1 it
failed the check with ``FAIL  1 spare cells resized: spare_bus_52a_nand is
sg13g2_nand2_2, not sg13g2_nand2_1``, and the wider cell also pushed the
cluster off its segment.

``make clock-nets`` (part of ``make check-own``) walks both clock trees from
their ports in an OpenROAD session for each of the slow and typical corners,
with sign-off's extraction of the final database, and lists every net by its
level: driver, sinks, wire and pin capacitance and the worst slew at a sink.
A net fails when a clock pin that it drives (a register, an SRAM or a dummy
load of the tree builder) sees more than 150 ps at the slow corner, for which
the specification (Clock trees) sizes every clock net, or 120 ps at typical.
A net that drives only buffers and clock gates is not held to it, and gets a
note line when its own slew is over. Each
corner also gets a line for each level and a table of all nets
(``build/checks/clock-nets/CORNER/clock_nets.tsv``) with the routed length by
layer. A missing database or extraction, a partly annotated extraction, a
database without a tree and a sink without a slew fail too. Its planted fault
(``tests/faults/weak_clock_leaf.tcl``) drives the first full register leaf by
name with ``sg13g2_buf_1``. On release 1.3's final database (r28) with
r28's extraction, that leaf went from ``pass ... (sg13g2_buf_2, 8 sinks):
wire 12.3 fF, pins 22.3 fF, total 34.6 fF, slew 123.5 ps (150)`` to ``FAIL
... (sg13g2_buf_1, 8 sinks): ... slew 227.0 ps (150)`` at the slow corner,
and from 80.2 to 147.5 ps at typical. The clean r28 database itself failed
100 of 2,396 items (runs/r29_release_1_4_trials.rst).

The other own checks count the spares apart by their name prefix
(``spare_``). The floorplan check requires every design scan flop on a chain
and no spare flop on one, the scan netlist notes the spare flops, the clock
skew check notes how many spare flops are on a clock (a spare on a clock is a
sink like any other register), the decap report lists the spare area on a line
of its own, and the power breakdown gives the spares a group of their own.
Sign-off counts spare flops as registers and the other spares as
combinational cells, so the breakdown compares those sums with sign-off's
figures, and it fails when any spare pin toggles in the workload's activity.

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

Release 1.3 made one such change, for power (commit e65862c). The power
breakdown of release 1.2 showed registers that held their value in most
cycles but were clocked in every one, and three groups of them got clock
gates (design review, C2). Two of the groups already loaded under the same
enable through a multiplexer, and the third, the stream input's beat
registers, now holds its last written beat where it used to load every
cycle, which no memory port can see. The locked testbench, sign-off's
equivalence, gate-level and rtl checks, and the latency and four-state
checks pass on it (runs r20, r24 and r25).

Release 1.4 made one more, from a reading of release 1.3's final netlist: 69
``sg13g2_xor2_1`` in the lanes' kept conditional inverters had one input on a
tie cell, because constant operand bits were steered through them. The
constant bits of rotation stage 1 are now inverted outside the kept inverters
(commit b3dc583), so synthesis folds them into the adders, which removes 54
of the 69. An equivalence proof of the old and new lane in Yosys closed all
points, and the locked testbench and the model check pass. The same commit
also wired the top bit of each vectoring stage's steered operand to its
direction copy, which loaded two copies with 20 and 23 pins against the limit
of 16 (check-fanout on trial x9), so that bit goes through its inverter again
(commit 81c8818; worst copy 14 loads). The remaining 15, and why they stay,
are given in the specification (Sample normalization).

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
