# Howrah-PCI

Howrah-PCI is the phase coherence imaging engine of a portable phased-array
ultrasonic flaw detector ASIC. It images a 16-element array from full-matrix
capture, 256 pixels a tile, and weights each delay-and-sum pixel by the
coherence of its phases. The block is one flat hard macro on IHP SG13G2 with
eight SRAMs, clocked at 133.33 MHz (7.5 ns) in the compute domain and 50 MHz on
its AHB-Lite register bus.

![Routed layout](doc/images/routed.png)

The picture shows the final database of run r24 (`make picture`, reduced to 64
colours): the sample banks and delay RAMs in the north and south rows, the
accumulator pair at the east end, and the lanes in between, with the signal
routing on Metal2 to Metal5.

## Status

**Release 1.3 is cut from commit 29f5b9f.** Run r28, a clean `make signoff
NUM_CORES=8` of 29f5b9f itself in a fresh clone with an empty build folder
(68 minutes), ends in **SIGNOFF PASS** with 32 checks passing (frozen and
levels not applicable), rebuilt and record included, and every own check
passes. Its final database equals that of r27 (the earlier clean build, of
ef568ff with `--record`) byte for byte, and so do its views and its figures.
Run r28-release, `make release` (`signoff run --release`) on r28's build,
applies the release bars and compares r28's figures with runs/signoff.csv:
**SIGNOFF PASS**: nothing is open, and all 14 faults are caught, the
release-only ones included (20 minutes). Only SIGNOFF PASS
from the machine's `signoff` command counts as signed off; the project needs
that command and does not reproduce its checks. signoff/pending holds one
project row, `lock_cells`: the locked limits plan 62,000 cells, twice the
requirements' "about 31,000", so the size check allows 93,000 (the design has
32,768). That is a misstatement of the limits, not a miss of the design; the
locked file is left as it is, and sign-off leaves project rows to the project.
The testbench and its cases are locked too, and pass unchanged.

Release 1.3 recovers clock power. The block draws 41.10 mW on the workload
(52.60 mW in release 1.2), and its clock network 8.64 mW (18.68 mW), against
targets of 44.0 and 10.0 mW:

- `make power-breakdown` splits sign-off's power of the final database into
  the clock network by class, the tree's cells by type and level, the clock
  nets' switching, the registers gated and ungated by unit with the enables
  they load under, and the rest, and fails unless every group matches
  sign-off's own figures. It runs in `make signoff`. Its output for release
  1.2 (runs/power_breakdown_r18.txt) put 13.87 mW in 913 `sg13g2_buf_16`
  tree buffers and 2.79 mW in 472 trim buffers.
- The register tree is sized from its loads (the specification, Clock trees,
  derives it): `sg13g2_buf_2` at the leaves, `sg13g2_buf_8` in the tree and
  at the roots, `sg13g2_buf_4` for the trim. The tree step delays whole clock
  gates whose registers all arrive early, and the ECO trims the routed tree's
  leaves on the extracted wires, since the routed spread grew past 0.3 ns.
- Three clock gates for registers that held their value in most cycles: the
  accumulators' old values, the output stage's pass settings and the stream
  input's beat registers (1.95 mW for those units' registers before, 0.96 mW
  after).

Every figure below is from r24, the build that wrote the committed views and
runs/signoff.csv, and was reproduced by r27 and r28, the release builds, to
within its last digit but for setup (+0.084 ns) and hold (+0.079 ns). The ECO of r24 and r25 took its
hold cells in an order of memory addresses, so r25 missed r24's Liberty models
by 13 ps; commit ef568ff orders them by name, and r26 and r27 then built
byte-equal final databases, as did r28. The own checks ran inside r24, r27
and r28. runs/signoff_excerpt.txt is r28-release's output, runs/release_1_3.rst the
release record with the before-and-after table, runs/r24_clock_power.rst the
trials and failed runs that led to it, and runs/power_breakdown_r24.txt the
breakdown after.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Tile time scaled to four lanes | at most 29,600 cycles | 28,174 | r24, 89032d2; r27, ef568ff; r28, 29f5b9f |
| Planned size | about 31,000 cells; the locked `cells` = 62,000 is the size check's basis (ceiling 1.5 times) | 32,768 logic cells at 3 lanes | r24; r27; r28 |
| Die area (outline of the RTL freeze) | 1,920,000 to 1,921,300 um2 | 1,921,226 um2 (1947.36 x 986.58 um) | r24; r27; r28 |
| Setup, extracted, every mode and corner | met, not below release 1.2's +0.033 ns | +0.085 ns (slow, func) | r24; r27; r28 |
| Hold, extracted, every mode and corner | met, not below release 1.2's +0.072 ns | +0.079 ns (fast) | r24; r27; r28 |
| Slew, capacitance, fanout | Liberty limits | pass; fanout at most 8 on every clock net | r24; r27; r28 |
| Clock-pin slew at typical | at most 150 ps | 139.9 ps | r24; r27; r28 |
| Port loads (slow Liberty model) | data, reset and control inputs at most 20 fF | at most 14.3 fF; `clk_core` 20.5 fF | r24; r27; r28 |
| Port buffers (own check) | within 40 um of the pin, stub at most 10 fF | 28.6 um, 9.6 fF | r24; r27; r28 |
| DRC, LVS, antenna | clean | pass (DRC main and extra rules in r24, r27 and r28) | r24; r27; r28 |
| Strict antenna check (own) | ratio at most 220 | no gate flagged | r24; r27; r28 |
| Netlist against RTL, equivalence, gate-level bench | pass | pass | r24; r27; r28 |
| Power on the workload | at most 44.0 mW | 41.10 mW (typical corner) | r24; r27; r28 |
| Clock network power | at most 10.0 mW | 8.64 mW | r24 (`make power-breakdown`); r27; r28 |
| Static IR drop | within 3% | 0.186% (2.23 mV) | r24; r27; r28 |
| Decap | derived in the specification | 52,265 cells, 1.71 nF (typical) | r24; r27; r28 |
| Coverage | 90% of lines and branches | 100% and 99.54% | r24; r27; r28 |
| Mutants | 85% and 70% | 93.3% and 80% | r24; r27; r28 |
| Register skew | within 300 ps at every corner | 0.265 ns slow, 0.169 typical, 0.137 fast | r24; r27; r28 |
| Own checks (stages, fanout, latency, scan shift, four-state, clock skew, crossing holding registers, port boundary, floorplan, constraints, strict antenna, decap report, power breakdown) | pass | all pass | r24; r27; r28 |

The flow estimates and extracts at sign-off's RC, and its final slack equals
sign-off's (runs/r09_correlation.rst). The ECO repairs in passes that keep
every untouched wire; on r24 pass 1 trimmed 44 leaves for skew and took setup
from -0.594 to +0.085 ns with 79 cells, and pass 2 changed nothing.

CI (`bash .ci/run`) passed in a fresh clone with an empty HOME on 1765229
(4 minutes 1 second), whose CI inputs equal the release commit's, and on
6d3f7b4 (3 minutes 55 seconds), which adds the decap capacitance fault.

### Open, not checked, or left to the chip

- Crossing mutant 108 (the control holding register loaded while waiting)
  survives sign-off's mutant check, whose bench cannot reach inside the design;
  `make check-cdc-hold` and its fault catch it (doc/verification.rst).
- The decap holds a third of what a cycle's switched charge would need to
  stay within a 48 mV droop on the decap alone (5.1 nF); the rest is left to
  the chip's decoupling, and the split of the supply window behind the 48 mV
  is the project's assumption. Dynamic IR drop was not analysed, since no tool
  on this machine models it.
- The routed register tree spreads more than the tree step's estimate (0.204
  ns before routing, 0.315 ns routed on r22), so the skew is held by the ECO's
  trim (0.265 ns against 0.3 ns). Its clock-pin slew at typical, 139.9 ps,
  leaves little of sign-off's 150 ps.
- Metal density is not signed off: the block carries no metal fill, and fill
  is left to the chip (doc/integration.rst, Layers). A probe with the kit's
  density rules on r27's GDS (release 1.3) found Metal2 to Metal5 and
  TopMetal1 below their minima, within 0.3 points of release 1.2's
  (runs/r27_density_probe.rst).
- The release run leaves out the kit's extra DRC rules, as sign-off does at a
  release over 10,000 cells; they ran and passed in r24 and r27.
- Power is from a zero-delay simulation, so glitch power is left out.
- No scan capture mode is constrained; mode shift signs off shifting only.
- Release 1.3 (29f5b9f) has no planted fault for the decap capacitance
  script (`make decap-capacitance`). Main has one since 0dfc796
  (`open_decap_cell`, doc/verification.rst): run r28-release-main, the
  release bars with the configuration of fc56552 on a copy of r28's build,
  gave SIGNOFF PASS with 15 of 15 faults, that one included.
- The sum tree's 557 registers stay ungated: they toggle 0.30 times a cycle,
  and their stage valid is high in 74% of cycles, so a gate would save little.

## Hand-off views

`make views` builds, from the final database and sign-off's extraction of it
(`make final-parasitics`): GDS, abstract LEF, netlist, SPEF at both corners
(sign-off's maximum RC at the slow corner, minimum at the fast), Liberty at the
slow and fast corner (each in a session of its own corner), SDC of each mode
with the arrivals resolved, the stage-balance and fanout reports, and a clock
insertion report of each corner. `make signoff` runs it ahead of the sign-off
run. The LEF, both Liberty models and the three reports are committed under
views/ (written by r24; r27 and r28 rebuilt them within sign-off's tolerance of 1% or 0.5 ps, and r26, r27 and r28 rebuilt them equal to each other byte for byte), and sign-off's rebuilt check
compares the LEF and Liberty with those it rebuilds. The clock insertion and
the Liberty models changed with the new register tree (doc/integration.rst,
Clocks). GDS, netlist and SPEF are not committed: they come from `make
signoff`. doc/integration.rst says how the chip top uses them.

## Releases

| | Release 1.3 | Release 1.2 | Release 1.1 | Release 1.0 |
|---|---|---|---|---|
| Commit | 29f5b9f | df5675b | 3000844 | 3644c4b |
| Build | run r28: `make signoff NUM_CORES=8` of 29f5b9f in a fresh clone, empty build folder (r27, the same of ef568ff with `--record`, before it) | run r18, the same | run r15, the same | run r11, the same |
| Release bars | run r28-release: `make release` on r28's build (r27-release-2 on r27's before it) | run r18-release, the same | run r15-release, the same | run r11-release, the same |
| Verdict | SIGNOFF PASS in both runs | SIGNOFF PASS in both runs | SIGNOFF PASS in both runs | SIGNOFF PASS in both runs |
| Hand-off views | those of r24, committed in views/, rebuilt within tolerance by r27 and r28 | those of r16 | those of r15 | those of r11 |
| Record | runs/release_1_3.rst | runs/release_1_2.rst | runs/release_1_1.rst | runs/release_1_0.rst |
| Open | the `lock_cells` row on the limits; the items listed under Status above | as 1.3, with the release 1.2 tree (clock network 18.68 mW) | port loads up to 243 fF and no decap, besides the items above | as 1.1, and the antenna input found after it |

To build a release again, check out its commit in a clean clone with an
empty `build/` and run `make signoff NUM_CORES=8` and then `make release`: for
release 1.2, `git checkout df5675b`, and for release 1.1, `git checkout
3000844`. Each release's scripts and views are those of its own commit, so an
older release rebuilds its own views equal, and its runs/signoff.csv holds
its own figures.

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
| `make check-own` | stage balance, fanout, latency, scan shift, four-state, clock skew, crossing holding register and port boundary checks, and the spare cell report |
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
