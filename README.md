# Howrah-PCI

Howrah-PCI is the phase coherence imaging engine of a portable phased-array
ultrasonic flaw detector ASIC. It images a 16-element array from full-matrix
capture, 256 pixels a tile, and weights each delay-and-sum pixel by the
coherence of its phases. The block is one flat hard macro on IHP SG13G2 with
eight SRAMs, clocked at 133.33 MHz (7.5 ns) in the compute domain and 50 MHz on
its AHB-Lite register bus.

![Routed layout](doc/images/routed.png)

The picture shows the final database of run r17, equal to r18's (`make picture`, reduced to
64 colours): the sample banks and delay RAMs in the north and south rows, the
accumulator pair at the east end, and the lanes in between, with the signal
routing on Metal2 to Metal5.

## Status

**Release 1.2 is cut from commit df5675b.** Run r18, a clean
`make signoff NUM_CORES=8` of that commit in a fresh clone with an empty build
folder (62 minutes), ends in **SIGNOFF PASS** with 32 checks passing (frozen
and levels not applicable), and every own check passes, the new port boundary
check and the strict antenna check included. Run r18-release, `make release`
(`signoff run --release`) on r18's build (9 minutes), applies the release
bars and also ends in **SIGNOFF PASS**: nothing is open, and all 11 faults are
caught, the four release-only ones included. Run r17, the same build from
commit c0452a7, also ended in SIGNOFF PASS, but its release run counted the new
moved-buffer fault as missed: the fault's command runs under `bash -e` and
stopped at the extraction's own failure on the open net before the port check
ran. Commit df5675b changes only that command. Only SIGNOFF PASS from the
machine's `signoff` command counts as signed off; the project needs that
command and does not reproduce its checks. signoff/pending holds one project
row, `lock_cells`: the locked limits plan 62,000 cells, twice the
requirements' "about 31,000", so the size check allows 93,000 (the design has
33,261). That is a misstatement of the limits, not a miss of the design; the
locked file is left as it is, and sign-off leaves project rows to the project.

Release 1.2 changes the block's boundary and its supply, not its logic:

- Every port that reaches a cell has a fixed buffer of its own beside its pin
  (`flow/port_buffers.tcl`, before global placement), and each clock port's
  first tree buffer sits at its pin. In the slow Liberty model every data,
  reset and control input now loads at most 14.1 fF (243 fF in release 1.1),
  `clk_core` 20.8 fF (171 fF), and no output carries more than 4.7 fF of the
  block's own wire (163 fF). `make check-port-boundary` holds each port to
  40 um from pin to buffer, 10 fF of stub and 20 fF of input load.
- The free sites of every row hold decap, 49,383 cells and 1.62 nF, placed
  before detailed routing (`flow/decap.tcl`), and the block routes clean and
  passes DRC with it. The specification (Power grid, Decoupling) derives the
  need and says what the decap covers.

Since the release, main (commit 32aca47 and after) adds planted faults for the
two own checks that had none, the decap report and the strict antenna check,
and changes no design, flow or constraint file. Run r18-release-2, `make
release` with that configuration on r18's build (22 minutes), ended in
**SIGNOFF PASS** with 13 of 13 faults caught. A probe ran the kit's density
rules alone on r18's GDS (runs/r18_density_probe.rst).

Every figure below is from r16, the build that wrote the committed views and
runs/signoff.csv, and was reproduced by r17 and r18 (whose final databases
equal r16's byte for byte) and by r18-release; the own checks ran inside r16,
r17 and r18. runs/signoff_excerpt.txt is r18-release's output, and
runs/release_1_2.rst the release record with the before-and-after table.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Tile time scaled to four lanes | at most 29,600 cycles | 28,174 | r16, c0452a7; r18, df5675b |
| Planned size | about 31,000 cells; the locked `cells` = 62,000 is the size check's basis (ceiling 1.5 times) | 33,261 logic cells at 3 lanes | r16, c0452a7; r18, df5675b |
| Die area (outline of the RTL freeze) | 1,920,000 to 1,921,300 um2 | 1,921,226 um2 (1947.36 x 986.58 um) | r16, c0452a7; r18, df5675b |
| Setup, extracted, every mode and corner | met | +0.033 ns (slow, func) | r16, c0452a7; r18, df5675b |
| Hold, extracted, every mode and corner | met | +0.072 ns (fast) | r16, c0452a7; r18, df5675b |
| Slew, capacitance, fanout | Liberty limits | pass; SRAM read data at most 9.6 fF slow, slowest SRAM input 0.559 ns (limit 0.595), fanout at most 8 | r16, c0452a7; r18, df5675b |
| Port loads (slow Liberty model) | data, reset and control inputs at most 20 fF | at most 14.1 fF; outputs at most 4.7 fF | r16, c0452a7; r18, df5675b |
| Port buffers (own check) | within 40 um of the pin, stub at most 10 fF | 29.4 um, 9.4 fF | r16, c0452a7; r18, df5675b |
| DRC, LVS, antenna | clean | pass (DRC main and extra rules in r16, r17 and r18, main rules in r18-release) | r16, r18 and r18-release |
| Strict antenna check (own) | ratio at most 220 | no gate flagged | r16, c0452a7; r18, df5675b |
| Netlist against RTL, equivalence, gate-level bench | pass | pass | r16, c0452a7; r18, df5675b |
| Power on the workload | figure | 52.60 mW (typical corner) | r16, c0452a7; r18, df5675b |
| Static IR drop | within 3% | 0.172% (2.07 mV) | r16, c0452a7; r18, df5675b |
| Decap | derived in the specification | 49,383 cells, 1.62 nF (typical) | r16, c0452a7; r18, df5675b |
| Coverage | 90% of lines and branches | 100% and 99.55% | r16, c0452a7; r18, df5675b |
| Mutants | 85% and 70% | 93.3% and 80% | r16, c0452a7; r18, df5675b |
| Register skew | within 300 ps | 0.272 ns slow | r16, c0452a7; r18, df5675b |
| Own checks (stages, fanout, latency, scan shift, four-state, clock skew, crossing holding registers, port boundary, floorplan, constraints, strict antenna) | pass | all pass | r16, c0452a7; r18, df5675b |

The flow estimates and extracts at sign-off's RC, and its final slack equals
sign-off's (runs/r09_correlation.rst). The ECO repairs in passes that keep every
untouched wire, and puts the decap back before it routes; on r16 pass 1 took
setup from -0.201 to +0.033 ns with 26 cells and pass 2 changed nothing
(runs/r16_port_buffers_decap.rst).

CI (`bash .ci/run`) passed in a fresh clone with an empty HOME on df5675b, the
release commit, in 4 minutes 7 seconds, and on 6d29f5f in 3 minutes 44 seconds.
The goals are left to the whole sign-off run, since the outline goal needs the
routed layout.

### Open, not checked, or left to the chip

- Crossing mutant 108 (the control holding register loaded while waiting)
  survives sign-off's mutant check, whose bench cannot reach inside the design;
  `make check-cdc-hold` and its fault catch it (doc/verification.rst).
- The decap holds a quarter of what a cycle's switched charge would need to
  stay within a 48 mV droop on the decap alone (6.6 nF, a need larger than the
  die); the rest is left to the chip's decoupling, and the split of the supply
  window behind the 48 mV is the project's assumption. Dynamic IR drop was not
  analysed, since no tool on this machine models it.
- The clock port's buffer added 49 ps of register skew at the slow corner
  (0.272 ns, against 0.3 ns allowed).
- Metal density is not signed off: the block carries no metal fill, and fill
  is left to the chip (doc/integration.rst, Layers). A probe with the kit's
  density rules on r18's GDS found Activ, GatPoly and Metal1 within their
  bounds, and Metal2 to Metal5 (10.2 to 18.1%, against 35%) and TopMetal1
  (7.7%, against 25%) below their minima (runs/r18_density_probe.rst).
- The release run leaves out the kit's extra DRC rules, as sign-off does at a
  release over 10,000 cells; they ran and passed in r16, r17 and r18.
- Power is from a zero-delay simulation, so glitch power is left out.
- No scan capture mode is constrained; mode shift signs off shifting only.
- The decap capacitance script (`make decap-capacitance`) has no planted
  fault; each of its failure paths was tried once by hand.

## Hand-off views

`make views` builds, from the final database and sign-off's extraction of it
(`make final-parasitics`): GDS, abstract LEF, netlist, SPEF at both corners
(sign-off's maximum RC at the slow corner, minimum at the fast), Liberty at the
slow and fast corner (each in a session of its own corner), SDC of each mode
with the arrivals resolved, the stage-balance and fanout reports, and a clock
insertion report of each corner. `make signoff` runs it ahead of the sign-off
run. The LEF, both Liberty models and the three reports are committed under
views/ (written by r16 and rebuilt equal by r17 and r18), and sign-off's
rebuilt check compares the LEF and Liberty with those it rebuilds (passed on
r17, r18 and r18-release). GDS, netlist and SPEF are not committed: they come from `make
signoff`. doc/integration.rst says how the chip top uses them.

## Releases

| | Release 1.2 | Release 1.1 | Release 1.0 |
|---|---|---|---|
| Commit | df5675b | 3000844 | 3644c4b |
| Build | run r18: `make signoff NUM_CORES=8` in a fresh clone, empty build folder, no `--record` | run r15, the same | run r11, the same |
| Release bars | run r18-release: `make release` on r18's build | run r15-release, the same | run r11-release, the same |
| Verdict | SIGNOFF PASS in both runs | SIGNOFF PASS in both runs | SIGNOFF PASS in both runs |
| Hand-off views | those of r16, committed in views/, rebuilt equal by r17 and r18 | those of r15 | those of r11 |
| Record | runs/release_1_2.rst | runs/release_1_1.rst | runs/release_1_0.rst |
| Open | the `lock_cells` row on the limits; the items listed under Status above | port loads up to 243 fF and no decap, besides the items above | as 1.1, and the antenna input found after it |

Commits after df5675b change only documents and run records. To build a
release again, check out its commit in a clean clone with an empty `build/`
and run `make signoff` and then `make release`: for release 1.1,
`git checkout 3000844`. Each release's scripts and views are those of its own
commit, so an older release rebuilds its own views equal.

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
| `make signoff` | a clean rebuild, the hand-off views, the whole sign-off run and the project's own checks (about an hour on 8 cores) |
| `make release` | the release bars (`signoff run --release`) on the build that `make signoff` left |
| `make check-own` | stage balance, fanout, latency, scan shift, four-state, clock skew, crossing holding register and port boundary checks |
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
