# Howrah-PCI

Howrah-PCI is the phase coherence imaging engine of a portable phased-array
ultrasonic flaw detector ASIC. It images a 16-element array from full-matrix
capture, 256 pixels a tile, and weights each delay-and-sum pixel by the
coherence of its phases. The block is one flat hard macro on IHP SG13G2 with
eight SRAMs, clocked at 133.33 MHz (7.5 ns) in the compute domain and 50 MHz on
its AHB-Lite register bus.

![Routed layout](doc/images/routed.png)

The picture shows the final database of run r35 (`make picture`, reduced to 64
colours): the sample banks and delay RAMs in the north and south rows, the
accumulator pair at the east end, and the lanes in between, with the signal
routing on Metal2 to Metal5.

## Status

**Release 1.5 is commit cd396d4, signed off.** Run r36 is its clean build in a
fresh clone with an empty build folder: the steps of `make signoff` at
NUM_CORES=7, the flow, extraction and views on ec89c0b and the sign-off run on
cd396d4, which adds to it r35's views, runs/signoff.csv and a paragraph of the
specification (runs/release_1_5.rst). It ends in **SIGNOFF PASS** with 31
checks passing (lock had nothing to compare outside the project's workspace,
and frozen and levels do not apply), rebuilt and record included, and every own
check passes. Its final database equals that of r35, the build with `--record`
that wrote the committed views and runs/signoff.csv, byte for byte, and so do
its LEF, Liberty models, netlist, SDC and reports (GDS and SPEF differ in their
time stamps alone). Run r35-release, `make release` on r35's build, gives
**SIGNOFF PASS** at the release bars, every planted fault caught (17 of 17).
Release 1.5 replaces release 1.4 (a992f50). Only SIGNOFF PASS from the
machine's `signoff` command counts as signed off; the project needs that
command and does not reproduce its checks. signoff/pending is empty, and the
limits are the locked ones, with a planned size of 31,000 cells. The
testbench's locked cases pass unchanged.

Release 1.5 mends two defects at the resets of release 1.4 and states seven
port behaviours that the interface left to guesswork:

- A request change that a sender's own reset causes no longer counts as a
  word. Each load of a crossing's holding register also stores the request
  value that it sends, and the receiver takes a word only where that value
  equals the synchronised request. In release 1.4 a fabric reset just after
  a compute reset could let the compute domain take a `CTRL` that was
  replaced during its reset as its second word, so the first tile was imaged
  with stale settings. Bench run `control_replaced` covers it.
- `ahb_hreadyout` is high while `rst_fabric_n` is low, as the AMBA AHB
  protocol specification requires (section 7.1.2, Reset), and a transfer
  sampled at the first `clk_fabric` edge after the release gets one wait
  state. Bench run `bus_reset` covers it. Both new runs fail on release 1.4's
  RTL and pass on this release's (doc/verification.rst).
- The interface document (Crossings, Registers, Sample stream, Resets) now
  gives the round trip, what counts as a word, `irq` and IRQ_STATUS exactly,
  `s_axis_tready`'s low time per event (issue cycles plus 5), `STATUS` after
  a fabric reset, the wait state in `clk_fabric` edges, and that either clock
  can stop outside reset.
- The layout was built again from the changed RTL with release 1.4's flow.
  Its lane rotate path to `phasor_q` routed with its launch leaf among the
  latest registers, which no cell change recovers, so the ECO now also trims
  the capture leaf and upsizes or removes the tree step's trim on the launch
  leaf of a register path below the setup floor, within the skew target
  (specification, Repair and ECO margins). A round stops after three passes,
  since a fourth pass crashed OpenROAD (run r34).

Release 1.4's spare cells, shared ties, clock leaves and port diodes stay as
they were built:

- 117 spare sites of two clusters each, 1,872 cells in 32,692 um2, counted
  apart from the logic cells: scan flops of the design's own type,
  multiplexers, XOR and XNOR, NAND and NOR, AOI and OAI, and `sg13g2_buf_4`
  and `sg13g2_inv_4`, every input tied and every output open (specification,
  Spare cells). Every logic cell has a spare of each kind within 150 um
  (farthest 137.2 um). `make spares-report` checks the clusters and writes
  the list that a metal fix starts from (views/howrah_pci_spares.rpt), and
  `make frozen-start START_COMMIT=cd396d4` rebuilds this release's final
  database as the start of such a fix.
- Tie cells are shared, at most eight pins within a 40 um square to one: 864
  tie cells for the logic.
- Clock leaves: leaf buffers moved amid their registers, wide leaves cut by
  clones, every tree buffer sized by its estimated load, early subtrees
  delayed as a whole at the highest tree cell, leaf trims sized by their
  load, and routed nets that still miss 145 ps at the slow corner upsized by
  the ECO. The clock network draws 9.04 mW, the worst clock pin at typical
  is 92.5 ps, and `make clock-nets` lists every clock net by level against
  the derivation.
- Each data input's antenna diode sits in the site beside its port buffer,
  placed with it; every stub is within 7.1 fF of wire against 10.
- 54 of the 69 XORs that steered a constant through the lanes' kept
  inverters are gone; the other 15 stay, for the reasons in the
  specification (Sample normalization).

Every figure below is from r35 (commit ec89c0b, whose views cd396d4 commits),
whose final database r36 rebuilt byte for byte. runs/signoff_excerpt.txt is
r35-release's output, runs/release_1_5.rst the record with the runs, the
defects' tests and the before-and-after table, and runs/power_breakdown_r35.txt
the power breakdown.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Tile time scaled to four lanes | at most 29,600 cycles | 28,174 | r35, ec89c0b |
| Planned size | about 31,000 cells (locked `cells` = 31,000, so the size check allows 46,500 cells, buffers and ties aside) | 32,789 logic cells at 3 lanes (sign-off's size check), and 1,872 spare cells apart | r35 |
| Die area (outline of the RTL freeze) | 1,920,000 to 1,921,300 um2 | 1,921,226 um2 (1947.36 x 986.58 um) | r35 |
| Setup, extracted, every mode and corner | met, not below release 1.3's +0.084 ns | +0.108 ns (slow, func) | r35 |
| Hold, extracted, every mode and corner | met, not below release 1.3's +0.079 ns | +0.082 ns (fast) | r35 |
| Slew, capacitance, fanout | Liberty limits | pass; fanout at most 8 on every clock net | r35 |
| Clock-pin slew at typical | at most 120 ps (sign-off 150) | 92.5 ps | r35 (sign-off and `make clock-nets`) |
| Register skew | within 300 ps at every corner | 0.224 ns slow, 0.138 typical, 0.147 fast | r35 (`make check-clock-skew`, views/howrah_pci_insertion.rpt) |
| Port loads (slow Liberty model) | data, reset and control inputs at most 20 fF | at most 11.8 fF; `clk_core` 20.4 fF | r35 |
| Port buffers (own check) | within 40 um of the pin, stub at most 10 fF | 33.9 um; stubs at most 7.1 fF | r35 |
| DRC, LVS, antenna | clean | pass (DRC main and extra rules in r35 and r36) | r35, r36 |
| Strict antenna check (own) | ratio at most 220 | no gate flagged | r35 |
| Netlist against RTL, equivalence, gate-level bench | pass | pass | r35 |
| Power on the workload | at most 44.0 mW | 41.82 mW (typical corner) | r35 |
| Clock network power | at most 10.0 mW | 9.04 mW | r35 (`make power-breakdown`) |
| Static IR drop | within 3% | 0.167% (2.01 mV) | r35 |
| Decap | derived in the specification | 51,232 cells, 1.69 nF (typical) | r35 |
| Spare cells (own report) | every logic cell within 150 um of each kind; none changed | 117 sites, farthest 137.2 um | r35 (`make spares-report`) |
| Coverage | 90% of lines and branches | 100% and 99.55% | r35 |
| Mutants | 85% and 70% | 93.3% and 80% | r35 |
| Own checks (stages, fanout, latency, scan shift, four-state, clock skew, crossing holding registers, port boundary, spares, clock nets, floorplan, constraints, strict antenna, decap report, power breakdown) | pass | all pass | r35, r36 |

The flow estimates and extracts at sign-off's RC, and its final slack equals
sign-off's (runs/r09_correlation.rst). The ECO repairs in passes that keep
every untouched wire. On r35 the routed base read -0.571 ns of setup and a
register spread of 0.349 ns; pass 1 upsized six tree buffers, trimmed 121
leaves for skew and seven capture leaves for setup, upsized one launch trim,
put 27 hold delay cells at single pins and repaired the rest with 211 cells;
pass 2 started at +0.046 ns and trimmed one more capture leaf (21 cells);
pass 3 started at +0.110 ns with hold at +0.079 ns, below release 1.3's, and
added one hold delay cell. The round stopped there, at its three-pass limit,
without a pass that found nothing to change.

CI (`bash .ci/run`) passed in a fresh clone with an empty HOME on d707cf0,
whose flow, RTL and tests are those of release 1.5 (9 minutes 47 seconds, with
two sign-off runs beside it on the machine). Its lock check is not
applicable outside the project's workspace; run in a clone of cd396d4 beside
the locked files, `signoff run --only lock` passes.

### Open, not checked, or left to the chip

- Nets above the leaves and clock gates' own outputs still reach their
  buffer inputs at more than 150 ps at the slow corner: three buffer nets at
  up to 237.8 ps (the worst the output stage's settings tree, 241 fF of
  wire) and 24 gate outputs at up to 589.5 ps, which `make clock-nets` lists
  as notes. They drive no clock pin, and every clock pin
  is within the limits.
- A spare flop's clock is tied; a fix that uses one must find a clock net
  with fewer than eight loads near it, or hang the cluster's `sg13g2_buf_4`
  on a leaf's driving net (specification, Spare cells). No metal-only change
  has been made on any release, so `make frozen-start` and sign-off's frozen
  check have not run on one.
- 15 XORs still steer a constant through the lanes' kept inverters, five a
  lane (specification, Sample normalization).
- Crossing mutant 108 (the control holding register loaded while waiting)
  survives sign-off's mutant check, whose bench cannot reach inside the design;
  `make check-cdc-hold` and its fault catch it (doc/verification.rst).
- The decap holds about a third of what a cycle's switched charge would need
  to stay within a 48 mV droop on the decap alone; the rest is left to the
  chip's decoupling, and the split of the supply window behind the 48 mV is the
  project's assumption. Dynamic IR drop was not analysed, since no tool on
  this machine models it.
- Metal density is not signed off: the block carries no metal fill, and fill
  is left to the chip (doc/integration.rst, Layers). A probe of the kit's
  density rules on release 1.4's GDS (runs/r33_density_probe.rst) found
  Activ, GatPoly and Metal1 within their bounds and Metal2 to TopMetal1 below
  their minima, as on releases 1.2 and 1.3; it was not run on release 1.5.
- The release run leaves out the kit's extra DRC rules, as sign-off does at a
  release over 10,000 cells; they ran and passed in r35 and r36.
- The ECO round of r35 stopped at its three-pass limit with pass 3 still
  changing the design (one hold delay cell), so no pass confirmed that
  nothing was left, and `make eco_2` was not run. Sign-off read the result
  at +0.108 ns setup and +0.082 ns hold, 0.002 ns above the hold floor. The
  routed spread before the ECO was 0.349 ns, over the 0.3 ns limit, and the
  ECO's trims took it to 0.224 ns.
- The status crossing is mended like the control crossing, but its half of
  the defect can't be seen at the ports with resets of their minimum length,
  so no bench run fails without it. The bench runs three lanes only, since
  `LANES` is a package constant; `control_replaced` and `bus_reset` were run
  with four lanes in a copy outside the repository. `control_replaced`
  prints which of the written `CTRL` and the reset value each trial used, but
  does not require both to occur.
- Power is from a zero-delay simulation, so glitch power is left out.
- No scan capture mode is constrained; mode shift signs off shifting only.
- The sum tree's 557 registers stay ungated: they toggle 0.30 times a cycle,
  and their stage valid is high in 74% of cycles, so a gate would save little.
- The skew and timing reads that found the rotate path's cause on r34's base
  came from OpenROAD sessions that are not committed; runs/release_1_5.rst
  gives their lines, and sign-off's figures on r35 decide the result.
- Release 1.3 (29f5b9f) has no planted fault for the decap capacitance
  script; releases 1.4 and 1.5 have it (`open_decap_cell`).

## Hand-off views

`make views` builds, from the final database and sign-off's extraction of it
(`make final-parasitics`): GDS, abstract LEF, netlist, SPEF at both corners
(sign-off's maximum RC at the slow corner, minimum at the fast), Liberty at the
slow and fast corner (each in a session of its own corner), SDC of each mode
with the arrivals resolved, the stage-balance and fanout reports, a clock
insertion report of each corner and the spare cell list. `make signoff` runs
it ahead of the sign-off run. The LEF, both Liberty models, the three reports
and the spare list are committed under views/, written by r35 and rebuilt by
r36 byte for byte, and sign-off's rebuilt check compares the LEF, the Liberty
models and the spare list with those it rebuilds. GDS, netlist and SPEF are
not committed: they come from `make signoff`. doc/integration.rst says how
the chip top uses them and what it receives anew with release 1.5: the same
outline, pins and arcs, with 141 signal pins moved within their edge's range
and new timing figures.

## Releases

| | Release 1.5 | Release 1.4 | Release 1.3 | Release 1.2 | Release 1.1 | Release 1.0 |
|---|---|---|---|---|---|---|
| Commit | cd396d4 | a992f50 | 29f5b9f | df5675b | 3000844 | 3644c4b |
| Build | run r36: `make signoff`'s steps at NUM_CORES=7 in a fresh clone, empty build folder, flow on ec89c0b, sign-off on cd396d4 (r35, the ECO of ec89c0b on r34's base with `--record`, beside it) | run r33: `make signoff`'s steps at NUM_CORES=7 in a fresh clone, empty build folder, flow on 4ebee55, sign-off on a992f50 (r32, `make signoff` with `--record` of 4ebee55, beside it) | run r28: `make signoff NUM_CORES=8` of 29f5b9f, the same | run r18, the same | run r15, the same | run r11, the same |
| Release bars | run r35-release: `make release` on r35's build | run r33-release: `make release` on r33's build | run r28-release | run r18-release | run r15-release | run r11-release |
| Verdict | SIGNOFF PASS in both runs | SIGNOFF PASS in both runs | SIGNOFF PASS in both runs | SIGNOFF PASS in both runs | SIGNOFF PASS in both runs | SIGNOFF PASS in both runs |
| Hand-off views | those of r35, committed in views/, rebuilt by r36 | those of r32, committed in views/, rebuilt by r33 | those of r24 | those of r16 | those of r15 | those of r11 |
| Record | runs/release_1_5.rst | runs/release_1_4.rst | runs/release_1_3.rst | runs/release_1_2.rst | runs/release_1_1.rst | runs/release_1_0.rst |
| Open | the items listed under Status above | the reset defects mended in 1.5; otherwise as 1.5, without the ECO's pass limit | as 1.4, without spares, with the clock pins at 139.9 ps and the clock network at 8.64 mW | as 1.3, with the release 1.2 tree (clock network 18.68 mW) | port loads up to 243 fF and no decap | as 1.1, and the antenna input found after it |

To build a release again, check out its commit in a clean clone with an
empty `build/` and run `make signoff` and then `make release`, with the
thread count of its build: for release 1.5, `git checkout cd396d4` and `make
signoff NUM_CORES=7`; for release 1.4, `git checkout a992f50` and `make
signoff NUM_CORES=7`; for release 1.3, `git checkout 29f5b9f` and `make
signoff NUM_CORES=8`; for release 1.2, `git checkout df5675b`; for release
1.1, `git checkout 3000844`. Each release's scripts and views are those of
its own commit, so an older release rebuilds its own views, and its
runs/signoff.csv holds its own figures. The final database of a release,
the start of a metal-only change, comes from `make frozen-start
START_COMMIT=<its commit>`.

## Running it

The sign-off tool `signoff` must be on the PATH, together with OpenROAD,
OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys with its built-in `read_slang`,
Verilator, Icarus Verilog, KLayout and the IHP SG13G2 kit in `$PDK_ROOT`.

| Command | What it does |
|---|---|
| `bash .ci/run` | the CI test: `make ci` |
| `make ci` | model self-check; sign-off lock, design, bench, coverage and mutants; flow through global placement with the constraint and floorplan checks; sign-off's early check on the placed database |
| `make flow` | synthesis to the final GDS, with the ECO round (sign-off's parasitics first, then repair passes) |
| `make picture` | the layout picture above, from the final database |
| `make power-sources` | the IR feed points in signoff/howrah_pci.toml, from the floorplan's straps |
| `make power-breakdown` | sign-off's power of the final database by group, clock network by class, registers gated and ungated by unit, spares apart (`build/power/breakdown.txt`); it fails unless the groups add up to sign-off's figures, or when a spare pin toggles |
| `python3 scripts/port_loads.py views/howrah_pci_slow.lib views/howrah_pci_fast.lib` | the port loads and drive that the integration notes quote, from the Liberty models |
| `make signoff` | a clean rebuild, the hand-off views, the whole sign-off run and the project's own checks (about an hour on 8 cores) |
| `make release` | the release bars (`signoff run --release`) on the build that `make signoff` left |
| `make check-own` | stage balance, fanout, latency, scan shift, four-state, clock skew, crossing holding register and port boundary checks, the spare cell report and the clock nets check |
| `make clock-nets` | every net of both clock trees by level, with its wire and pin capacitance and worst slew, against 150 ps at the slow corner and 120 ps at typical, on the final database and sign-off's extraction (`build/checks/clock-nets/`) |
| `make frozen-start START_COMMIT=<commit>` | the final database of that release, rebuilt in a worktree under build/start and copied to build/start.odb, the start of a metal-only change |
| `make spares-report` | the spare clusters, their ties and their reach over the logic cells, on the layout database (`build/checks/spares/spares.rpt`) |
| `make check-port-boundary` | every port's own buffer within 40 um of its pin, its stub at most 10 fF and each data input at most 20 fF, on the final database |
| `make decap-capacitance`, `make decap-report` | the decap cells' capacitance from ngspice on the kit's models, and the decap in the final database |
| `make views` | the hand-off views (GDS, LEF, Liberty at both corners, netlist, SPEF, SDC) |
| `make port-paths` | the worst setup and hold path of each port group, at both corners in both modes, from the final database and sign-off's extraction (`build/reports/port_paths.txt`) |
| `make integration-figures` | the outline, pin ranges, clock and reset pin places and TopMetal1 straps that the integration notes quote, from the final database (`build/reports/integration_figures.txt`) |
| `python3 tests/cases/gen_cases.py` | regenerates the bench's case files from the reference model |

`build/` is where every result goes. It is not committed.

## Layout of the repository

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog, one module per file |
| tb/ | the self-checking top-level testbench |
| model/ | the bit-exact reference model and its self-check |
| tests/ | generated bench cases and the own checks' harnesses |
| constraints/ | one SDC per mode, and the flow's own |
| flow/ | the ORFS configuration and its hook scripts |
| scripts/ | the own checks and small tools |
| signoff/ | the sign-off configuration, locked limits and pending list |
| doc/ | specification, interface, design review, verification, integration |
| runs/ | the run table, the records of runs that decided something, and runs/signoff.csv, written by `signoff run --record` |
