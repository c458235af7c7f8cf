# Howrah-PCI

Howrah-PCI is the phase coherence imaging engine of a portable phased-array
ultrasonic flaw detector ASIC. It images a 16-element array from full-matrix
capture, 256 pixels a tile, and weights each delay-and-sum pixel by the
coherence of its phases. The block is one flat hard macro on IHP SG13G2 with
eight SRAMs, clocked at 133.33 MHz (7.5 ns) in the compute domain and 50 MHz on
its AHB-Lite register bus.

![Routed layout](doc/images/routed.png)

The picture shows the final database of run r32 (`make picture`, reduced to 64
colours): the sample banks and delay RAMs in the north and south rows, the
accumulator pair at the east end, and the lanes in between, with the signal
routing on Metal2 to Metal5.

## Status

**Release 1.4 is commit a992f50, signed off.** Run r33 is its clean build in a
fresh clone with an empty build folder: the steps of `make signoff` at
NUM_CORES=7, the flow, extraction and views on 4ebee55 and the sign-off run on
a992f50, which adds only r32's views and runs/signoff.csv to it
(runs/release_1_4.rst). It ends in **SIGNOFF PASS** with 32 checks passing
(frozen and levels not applicable), rebuilt and record included, and every own
check passes. Its final database equals that of r32, the same build with
`--record` that wrote the committed views and runs/signoff.csv, byte for byte,
and so do its LEF, Liberty models, netlist, SDC and reports (GDS and SPEF
differ in their time stamps alone). Run r33-release, `make release` on r33's
build, gives **SIGNOFF PASS** at the release bars, every planted fault caught
(17 of 17). Release 1.4 replaces release 1.3 (29f5b9f). Only SIGNOFF PASS from
the machine's `signoff` command counts as signed off; the project needs that
command and does not reproduce its checks. signoff/pending is empty. The
testbench's locked cases pass unchanged.

Release 1.4 puts spare cells into the base layers, so that a later change of
function can be made in the metal and via layers alone, and holds the clock
leaves to their derivation:

- 115 spare sites of two clusters each, 1,840 cells in 32,133 um2, counted
  apart from the logic cells: scan flops of the design's own type,
  multiplexers, XOR and XNOR, NAND and NOR, AOI and OAI, and `sg13g2_buf_4`
  and `sg13g2_inv_4`, every input tied and every output open (specification,
  Spare cells). Every logic cell has a spare of each kind within 150 um
  (farthest 144.6 um). `make spares-report` checks the clusters and writes
  the list that a metal fix starts from (views/howrah_pci_spares.rpt), and
  `make frozen-start START_COMMIT=a992f50` rebuilds this release's final
  database as the start of such a fix.
- Tie cells are shared, at most eight pins within a 40 um square to one: 846
  tie cells for the logic where release 1.3 had 4,255.
- Clock leaves: leaf buffers moved amid their registers, wide leaves cut by
  clones, every tree buffer sized by its estimated load, early subtrees
  delayed as a whole at the highest tree cell, leaf trims sized by their
  load, and routed nets that still miss 145 ps at the slow corner upsized by
  the ECO. The clock network draws 8.80 mW (first candidate 10.49, release
  1.3 8.64), the worst clock pin at typical is 91.4 ps (139.9 ps in release
  1.3), and `make clock-nets` lists every clock net by level against the
  derivation.
- Each data input's antenna diode sits in the site beside its port buffer,
  placed with it; every stub is within 7.9 fF of wire against 10.
- 54 of the 69 XORs that steered a constant through the lanes' kept
  inverters are gone; the other 15 stay, for the reasons in the
  specification (Sample normalization).

A first candidate, f8842cb (runs r30, r31), missed the clock network target
(10.49 mW) and three port stubs (up to 11.0 fF), and failed the release bars
on one fault; runs/release_1_4.rst gives the causes and fixes.

Every figure below is from r32 (commit 4ebee55, whose views a992f50 commits),
whose final database r33 rebuilt byte for byte. runs/signoff_excerpt.txt is
r33-release's output, runs/release_1_4.rst the record with the
before-and-after table, runs/r29_release_1_4_trials.rst the trials and failed
runs that led to it, and runs/power_breakdown_r32.txt the power breakdown.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Tile time scaled to four lanes | at most 29,600 cycles | 28,174 | r32, 4ebee55 |
| Planned size | about 31,000 cells (locked `cells` = 31,000, so the size check's ceiling is 46,500 synthesised cells) | 32,617 logic cells at 3 lanes, and 1,840 spare cells apart | r32 |
| Die area (outline of the RTL freeze) | 1,920,000 to 1,921,300 um2 | 1,921,226 um2 (1947.36 x 986.58 um) | r32 |
| Setup, extracted, every mode and corner | met, not below release 1.3's +0.084 ns | +0.139 ns (slow, func) | r32 |
| Hold, extracted, every mode and corner | met, not below release 1.3's +0.079 ns | +0.084 ns (fast) | r32 |
| Slew, capacitance, fanout | Liberty limits | pass; fanout at most 8 on every clock net | r32 |
| Clock-pin slew at typical | at most 120 ps (sign-off 150) | 91.4 ps | r32 (sign-off and `make clock-nets`) |
| Register skew | within 300 ps at every corner | 0.227 ns slow, 0.178 typical, 0.157 fast | r32 (`make check-clock-skew`, views/howrah_pci_insertion.rpt) |
| Port loads (slow Liberty model) | data, reset and control inputs at most 20 fF | at most 12.6 fF; `clk_core` 20.4 fF | r32 |
| Port buffers (own check) | within 40 um of the pin, stub at most 10 fF | 34.7 um; stubs at most 7.9 fF | r32 |
| DRC, LVS, antenna | clean | pass (DRC main and extra rules in r32 and r33) | r32, r33 |
| Strict antenna check (own) | ratio at most 220 | no gate flagged | r32 |
| Netlist against RTL, equivalence, gate-level bench | pass | pass | r32 |
| Power on the workload | at most 44.0 mW | 41.40 mW (typical corner) | r32 |
| Clock network power | at most 10.0 mW | 8.80 mW | r32 (`make power-breakdown`) |
| Static IR drop | within 3% | 0.164% (1.97 mV) | r32 |
| Decap | derived in the specification | 51,856 cells, 1.72 nF (typical) | r32 |
| Spare cells (own report) | every logic cell within 150 um of each kind; none changed | 115 sites, farthest 144.6 um | r32 (`make spares-report`) |
| Coverage | 90% of lines and branches | 100% and 99.54% | r32 |
| Mutants | 85% and 70% | 96.7% and 80% | r32 |
| Own checks (stages, fanout, latency, scan shift, four-state, clock skew, crossing holding registers, port boundary, spares, clock nets, floorplan, constraints, strict antenna, decap report, power breakdown) | pass | all pass | r32, r33 |

The flow estimates and extracts at sign-off's RC, and its final slack equals
sign-off's (runs/r09_correlation.rst). The ECO repairs in passes that keep
every untouched wire; on r32 pass 1 upsized ten tree buffers, trimmed four
leaves, put eight hold delay cells at single pins and took setup from -0.190
to +0.139 ns with 28 cells, pass 2 found hold at +0.067 ns, below release
1.3's, and added 18 cells, and pass 3 changed nothing.

CI (`bash .ci/run`) passed in a fresh clone with an empty HOME on 01af0cd, the
commit that records release 1.4 (3 minutes 56 seconds).

### Open, not checked, or left to the chip

- Nets above the leaves and clock gates' own outputs still reach their
  buffer inputs at more than 150 ps at the slow corner: four buffer nets at
  up to 244.1 ps (two of them the output stage's settings tree, about 290 fF
  of wire each) and 25 gate outputs at up to 569.9 ps, which `make
  clock-nets` lists as notes. They drive no clock pin, and every clock pin
  is within the limits.
- A spare flop's clock is tied; a fix that uses one must find a clock net
  with fewer than eight loads near it, or hang the cluster's `sg13g2_buf_4`
  on a leaf's driving net (specification, Spare cells). No metal-only change
  has been made on this release yet, so `make frozen-start` and sign-off's
  frozen check have not run on one.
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
  their minima, as on releases 1.2 and 1.3.
- The release run leaves out the kit's extra DRC rules, as sign-off does at a
  release over 10,000 cells; they ran and passed in r32 and r33.
- Power is from a zero-delay simulation, so glitch power is left out.
- No scan capture mode is constrained; mode shift signs off shifting only.
- The sum tree's 557 registers stay ungated: they toggle 0.30 times a cycle,
  and their stage valid is high in 74% of cycles, so a gate would save little.
- The tree's clock power was estimated at the tree step of trials y1 to y3
  in an OpenROAD session that is not committed; the figures that decided the
  change are sign-off's on y1 and y3 (runs/r29_release_1_4_trials.rst).
- Release 1.3 (29f5b9f) has no planted fault for the decap capacitance
  script; release 1.4 has it (`open_decap_cell`).

## Hand-off views

`make views` builds, from the final database and sign-off's extraction of it
(`make final-parasitics`): GDS, abstract LEF, netlist, SPEF at both corners
(sign-off's maximum RC at the slow corner, minimum at the fast), Liberty at the
slow and fast corner (each in a session of its own corner), SDC of each mode
with the arrivals resolved, the stage-balance and fanout reports, a clock
insertion report of each corner and the spare cell list. `make signoff` runs
it ahead of the sign-off run. The LEF, both Liberty models, the three reports
and the spare list are committed under views/, written by r32 and rebuilt by
r33 byte for byte, and sign-off's rebuilt check compares the LEF, the Liberty
models and the spare list with those it rebuilds. GDS, netlist and SPEF are
not committed: they come from `make signoff`. doc/integration.rst says how
the chip top uses them.

## Releases

| | Release 1.4 | Release 1.3 | Release 1.2 | Release 1.1 | Release 1.0 |
|---|---|---|---|---|---|
| Commit | a992f50 | 29f5b9f | df5675b | 3000844 | 3644c4b |
| Build | run r33: `make signoff`'s steps at NUM_CORES=7 in a fresh clone, empty build folder, flow on 4ebee55, sign-off on a992f50 (r32, `make signoff` with `--record` of 4ebee55, beside it) | run r28: `make signoff NUM_CORES=8` of 29f5b9f, the same | run r18, the same | run r15, the same | run r11, the same |
| Release bars | run r33-release: `make release` on r33's build | run r28-release | run r18-release | run r15-release | run r11-release |
| Verdict | SIGNOFF PASS in both runs | SIGNOFF PASS in both runs | SIGNOFF PASS in both runs | SIGNOFF PASS in both runs | SIGNOFF PASS in both runs |
| Hand-off views | those of r32, committed in views/, rebuilt by r33 | those of r24 | those of r16 | those of r15 | those of r11 |
| Record | runs/release_1_4.rst | runs/release_1_3.rst | runs/release_1_2.rst | runs/release_1_1.rst | runs/release_1_0.rst |
| Open | the `lock_cells` row on the limits; the items listed under Status above | as 1.4, without spares, with the clock pins at 139.9 ps and the clock network at 8.64 mW | as 1.3, with the release 1.2 tree (clock network 18.68 mW) | port loads up to 243 fF and no decap | as 1.1, and the antenna input found after it |

To build a release again, check out its commit in a clean clone with an
empty `build/` and run `make signoff` and then `make release`, with the
thread count of its build: for release 1.4, `git checkout a992f50` and `make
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
