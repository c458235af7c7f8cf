Release 1.5
===========

Release 1.5 is commit cd396d4, built by run r36 (``make signoff``'s steps in a
fresh clone with an empty build folder, the last of them on that commit) and
judged at the release bars by run r35-release, both from ``signoff`` version
1.6d. r36 gave SIGNOFF PASS with 31 checks passing, rebuilt
and record included, and every own check passed. r35-release gave SIGNOFF
PASS with every planted fault caught, 17 of 17, the six that are planted only
at a release among them::

    PASS  faults       17 of 17 items passed, 1616 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS howrah_pci: 31 passed; not applicable: lock, frozen, levels

runs/signoff_excerpt.txt is r35-release's whole output. Both runs sat outside
the project's workspace, so their lock check had nothing to compare; ``signoff
run --only lock`` in a clone of cd396d4 beside the locked files passed, 3 of
3 items, and the size check passed in every run at the locked 31,000 cells.

It mends two defects at the resets of release 1.4 (a992f50), adopts the
locked planned size of 31,000 cells, and states seven port behaviours that
the interface left open. The outline, the floorplan, the lane count, the
clock periods, the constraints and the tree step are those of release 1.4.
The layout was built again from the changed RTL with the flow of release 1.4,
whose ECO gained clock changes for register paths below the setup floor. No
metal-only change of release 1.4 was made, so no script or patch of one is
left behind.

The defects
-----------

* After a compute reset the first tile could be imaged with a ``CTRL`` that
  was replaced during that reset. The fabric had sent the old word while the
  compute domain was in reset, and the compute domain took it after its
  release. A fabric reset then cleared ``control_request`` before the fabric
  saw the acknowledgement, and the compute domain took that request change
  as the second word, with ``control_hold`` still holding the old ``CTRL``,
  and raised ``s_axis_tready``. A request change that a sender's own reset
  causes carries no word. Each load of a holding register now also stores
  the request value that it sends (``control_hold`` and ``status_hold`` gain
  one bit), and a receiver acknowledges every change but counts a take as a
  word only where that value equals the synchronised request. The status
  crossing is mended the same way. Its half of the defect can't be seen at
  the ports with resets of their minimum length.
* ``ahb_hreadyout`` was low while ``rst_fabric_n`` was low, against the AMBA
  AHB protocol specification, section 7.1.2 (Reset). It now depends on the
  synchronised reset only through an active data phase, and the pin clears
  the transfer-valid flag, so HREADYOUT is high through the reset and a
  transfer sampled at the first edge after the release gets one wait state.

Two bench runs cover them (doc/verification.rst). Both fail on a992f50's RTL
and pass on cd396d4's:

* ``control_replaced``: 21 trials, the fabric reset pin falling every 5 ns
  from 20 ns before to 80 ns after the compute release. With a992f50's
  crossings and the mended bus slave (a992f50's own fails on the bus monitor
  first) ten trials imaged the tile with the replaced word (pixel 0 at
  21,392, where the written ``CTRL`` gives 26,096 and the reset value
  65,535), with ``s_axis_tready`` rising 52 to 97 ns after the release. On
  the mended RTL 15 trials used the reset value and six the written ``CTRL``.
* ``bus_reset``: six fabric resets with the bus idle and with a read, a
  write or either cycle of an ERROR response in flight. On a992f50 it fails
  on ``ahb_hreadyout`` low while the pin is low; on the mended RTL it passes.

The testbench's bus monitor now checks HREADYOUT high while the pin is low
and exactly one wait state after the release. The locked case files and the
reference model are unchanged.

The layout
----------

Run r34 built the mended RTL (a0f72b7) with release 1.4's flow. Its routed
base read -0.571 ns of setup at sign-off's extraction and a register spread of
0.349 ns. The ECO's first pass repaired the output stage, whose worst path had
one ``sg13g2_xor2_1`` at 1.976 ns, but the lane rotate path to ``phasor_q``
stayed below zero, and the fourth pass crashed OpenROAD. From r34's ECO report and log::

    pass 1 routed   slow  setup   -0.121 ns  tns    -0.948 ns  hold    0.249 ns
    pass 2 routed   slow  setup   -0.076 ns  tns    -0.447 ns  hold    0.254 ns
    pass 3 routed   slow  setup   -0.110 ns  tns    -0.768 ns  hold    0.254 ns
     2# grt::GlobalRouter::getPinGridPositions(odb::dbNet*) in /usr/local/bin/openroad.bin
     3# rsz::Resizer::makeBufferedNetGroute(sta::Pin const*, sta::Scene const*) in /usr/local/bin/openroad.bin

The path was read at sign-off's slow extraction of r34's base, in an OpenROAD
session that is not committed. It takes 6.86 ns from clock to data through
cells that the kit offers in one or two sizes, so it is met at +0.14 ns only
with the two registers clocked together. Its launch leaf, which the tree step
had trimmed on estimated wires, routed among the latest registers, and the 5%
derate on the two long branches below the root did the rest::

    2.370 ^ g_lane[0].u_norm_lane/g_vector[4].g_first_dir.g_copy[0].u_dir$_DFF_P_/CLK
    9.227 ^ g_lane[0].u_norm_lane/phasor_q[3]$_SDFF_PP0_/D
    9.573 ^ g_lane[0].u_norm_lane/phasor_q[3]$_SDFF_PP0_/CLK   (7.5 ns later)
   -0.159   slack (VIOLATED)

Trial t1, on a copy of r34's base with the capture leaves trimmed alone,
repaired its first pass to -0.042 ns (the ECO's estimate) and was stopped
while it routed. For every register endpoint below ``ECO_SETUP_FLOOR`` the
ECO now trims the capture leaf where it stays below the latest register, and
removes or upsizes the tree step's trim on the launch leaf where its earliest
register stays within ``ECO_SKEW_TARGET``, in both cases only where the
leaf's registers keep the floor plus the move on their other side
(ec89c0b). A round stops after three passes.

Run r35 is that ECO on r34's base database, which the flow of ec89c0b builds
unchanged, followed by ``make final-parasitics``, ``make views`` and ``make
signoff-run SIGNOFF_ARGS=--record``, all at NUM_CORES=7 (sign-off at -j 6).
From its ECO report::

    pass 1 start    slow  setup   -0.571 ns  tns    -6.563 ns  hold    0.129 ns
    pass 1: 211 cells added or resized, wires removed from 236 nets
    pass 2 start    slow  setup    0.046 ns  tns     0.000 ns  hold    0.249 ns
    pass 2: 21 cells added or resized, wires removed from 27 nets
    pass 3 start    fast  setup    2.687 ns  tns     0.000 ns  hold    0.079 ns
    pass 3: 1 cells added or resized, wires removed from 1 nets

Pass 1 trimmed 121 leaves for skew and seven capture leaves for setup,
upsized the launch trim ``clk_core_trim_46`` to ``sg13g2_buf_8`` and six tree
buffers, and put 27 hold delay cells at single pins. Pass 2 trimmed one more
capture leaf, and pass 3 added one hold delay cell, since fast hold read +0.079
ns, and the round stopped at its limit with no pass that changed nothing.
Sign-off read +0.108 ns setup on the same rotate path and +0.082 ns hold.
r35's sign-off failed on rebuilt alone, since the committed views were
release 1.4's. 29 checks passed, the faults 11 of 11 among them, and every
own check passed. Commit cd396d4 adds r35's views and runs/signoff.csv.

Runs
----

============  ============================  ===================================================
Run           Commit                        What it gave
============  ============================  ===================================================
r34           a0f72b7, fresh clone          ``make signoff NUM_CORES=7``: the ECO's fourth pass
                                            crashed OpenROAD, no final database; passes 1 to 3
                                            routed setup at -0.121, -0.076 and -0.110 ns
r34-size      bf53de0, r34's synthesis      ``signoff run --only lock,size``: both pass, 32,789
                                            cells against at most 46,500
t1            a trial clone on r34's base   the ECO with capture trims alone: pass 1 repaired
                                            to -0.042 ns; stopped
r35           ec89c0b on r34's base         ECO, ``make final-parasitics``, ``make views``,
                                            ``make signoff-run SIGNOFF_ARGS=--record``: SIGNOFF
                                            FAIL on rebuilt alone (release 1.4's views), 29
                                            checks passed, faults 11 of 11, every own check
                                            passed; its views and runs/signoff.csv are
                                            committed in cd396d4
r35-release   cd396d4, r35's build          ``make release``: SIGNOFF PASS, 31 checks, faults
                                            17 of 17
r36           ec89c0b, then cd396d4,        ``make clean-flow flow final-parasitics views
              fresh clone                   NUM_CORES=7`` on ec89c0b, then ``make signoff-run``
                                            on cd396d4: SIGNOFF PASS, 31
                                            checks, every own check passed
============  ============================  ===================================================

Run r36 is ``make signoff``'s steps in a fresh clone with an empty build
folder: ``make clean-flow``, ``make flow``, ``make final-parasitics`` and
``make views`` on ec89c0b at NUM_CORES=7, started beside r35's ECO. Its base
database came out byte-equal to r34's, and its final database, LEF, Liberty
models, netlist, SDC and reports byte-equal to r35's; its GDS and SPEF differ
only in their time stamps. The clone was then moved forward to cd396d4, which
adds r35's views, runs/signoff.csv and a paragraph of the specification to
the flow commit, and
``make signoff-run`` ran there without ``--record``. From r36's output::

    PASS  rebuilt      4 of 4 items passed, 0 s
    PASS  faults       11 of 11 items passed, 204 s
    PASS  record       18 of 18 items passed, 0 s
    SIGNOFF PASS howrah_pci: 31 passed; not applicable: lock, frozen, levels

Before and after
----------------

Release 1.4 is run r32 (breakdown runs/power_breakdown_r32.txt), release 1.5
run r35 (breakdown runs/power_breakdown_r35.txt). Power is sign-off's, at the
typical corner on the workload. Insertion is sign-off's extraction with the
constraints' driver on the clock pin and no derates
(``views/howrah_pci_insertion.rpt``).

==============================================================  ====================  ====================
Figure                                                          Release 1.4           Release 1.5
==============================================================  ====================  ====================
Setup, worst (ns, sign-off)                                     +0.139                +0.108
Hold, worst (ns, sign-off)                                      +0.084                +0.082
Register skew, slow, typical, fast (ns)                         0.227, 0.178, 0.157   0.224, 0.138, 0.147
Routed spread before the ECO, slow (ns)                         0.295                 0.349
ECO on the clock: skew trims, setup trims, upsized buffers      4, none, 10           121, 8, 6 and one
                                                                                      launch trim
ECO passes                                                      3, the last unchanged 3, the last adding
                                                                                      one hold cell
Insertion, clk_core, slow (ns, min/mean/max)                    1.964, 2.084, 2.191   2.120, 2.190, 2.343
Insertion, clk_core, typical                                    1.229, 1.312, 1.407   1.324, 1.377, 1.462
Insertion, clk_core, fast                                       0.814, 0.880, 0.971   0.856, 0.923, 1.003
Clock-pin slew at typical (ps, sign-off)                        91.4                  92.5
Power, block (mW)                                               41.40                 41.82
Clock network (mW)                                              8.80                  9.04
Tree builder's buffers and dummy loads (mW)                     6.77                  6.22
Trim buffers, tree step (mW, cells)                             0.27 (122)            0.38 (122)
Other clock cells, the ECO's trims among them (mW, cells)       0.31 (75)             0.90 (188)
Registers, spare flops included (mW)                            15.72                 15.71
Combinational logic, spares and other cells (mW)                10.12                 10.30
Registers, clk_core and clk_fabric                              3,261 and 96          3,262 and 97
Logic cells (sign-off's size check)                             32,617                32,789
Cell area (um2, sign-off)                                       607,946               615,720
Spare sites, cells, area (um2)                                  115, 1,840, 32,133    117, 1,872, 32,692
Tie cells of the logic                                          846                   864
Decap cells (typical capacitance)                               51,856 (1.72 nF)      51,232 (1.69 nF)
Worst port stub (fF, ``check-port-boundary``)                   7.9                   7.1
Static IR drop, VDD (mV)                                        1.97                  2.01
Signal pins moved in the LEF                                    --                    141, within their
                                                                                      edge's range
==============================================================  ====================  ====================

Against the release's targets:

* Met: setup +0.108 ns and hold +0.082 ns, both above release 1.3's
  +0.084 and +0.079 ns; register skew within 0.3 ns at every corner; the
  clock network, 9.04 mW against 10.0, and the block, 41.82 mW against 44.0;
  the worst clock pin at typical, 92.5 ps against 120; IR 0.167%; DRC, LVS
  and antenna clean; equivalence, the bench with its two new runs, the
  locked cases, and every own check; the size check at the locked 31,000
  cells.
* Setup is 0.031 ns below release 1.4's, and the clock network costs 0.24 mW
  more, most of it the ECO's 129 trims at the full clock rate.
* Open: the ECO round stopped at its three-pass limit with pass 3 still
  changing the design, so no pass confirmed that nothing was left; hold sits
  0.002 ns above its floor. Nets above the leaves and clock gates' own
  outputs that reach their buffer inputs at more than 150 ps at the slow
  corner: three buffer nets up to 237.8 ps and 24 gate outputs up to 589.5
  ps, no clock pin among them (``make clock-nets``, notes).

