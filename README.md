# Howrah-PCI

Howrah-PCI is the phase coherence imaging engine of a portable phased-array
ultrasonic flaw detector ASIC. It images a 16-element array from full-matrix
capture, 256 pixels a tile, and weights each delay-and-sum pixel by the
coherence of its phases. The block is one flat hard macro on IHP SG13G2 with
eight SRAMs, clocked at 133.33 MHz (7.5 ns) in the compute domain and 50 MHz on
its AHB-Lite register bus.

![Routed layout](doc/images/routed.png)

The picture shows the final database of run r11 (`make picture`, reduced to
64 colours): the sample banks and delay RAMs in the north and south rows, the
accumulator pair at the east end, and the lanes in between, with the signal
routing on Metal2 to Metal5.

## Status

**Release 1.0 is cut from commit 3644c4b.** Run r11, a clean
`make signoff NUM_CORES=8` of that commit in a fresh clone with an empty build
folder (58 minutes), ends in **SIGNOFF PASS** with 32 checks passing (frozen
and levels not applicable), and every own check passes. Run r11-release,
`signoff run -j 8 signoff/howrah_pci.toml --release --out build/signoff/release`
on r11's build (7 minutes; `make release` now runs the same command), applies the
release bars and also ends in **SIGNOFF PASS**: nothing is open, and all ten
faults are caught, the three release-only ones included. Only SIGNOFF PASS
from the machine's `signoff` command counts as signed off; the project needs
that command and does not reproduce its checks. signoff/pending is empty.

Every figure below is from r11 or r11-release, which read the same build and
gave the same figures; the own checks ran inside r11.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Tile time scaled to four lanes | at most 29,600 cycles | 28,174 | r11-release, 3644c4b |
| Planned size | about 31,000 cells; the locked `cells` = 62,000 is the size check's basis (ceiling 1.5 times) | 33,261 logic cells at 3 lanes | r11-release, 3644c4b |
| Die area (outline of the RTL freeze) | 1,920,000 to 1,921,300 um2 | 1,921,226 um2 (1947.36 x 986.58 um) | r11-release, 3644c4b |
| Setup, extracted, every mode and corner | met | +0.030 ns (slow, func) | r11-release, 3644c4b |
| Hold, extracted, every mode and corner | met | +0.064 ns (fast) | r11-release, 3644c4b |
| Slew, capacitance, fanout | Liberty limits | pass; SRAM read data at most 9.5 fF slow, 9.1 fF typical | r11-release, 3644c4b |
| DRC, LVS, antenna | clean | pass (DRC main and extra rules in r11, main rules in r11-release) | r11 and r11-release, 3644c4b |
| Netlist against RTL, equivalence, gate-level bench | pass | pass | r11-release, 3644c4b |
| Power on the workload | figure | 53.10 mW (typical corner) | r11-release, 3644c4b |
| Static IR drop | within 3% | 0.098% (1.17 mV) | r11-release, 3644c4b |
| Coverage | 90% of lines and branches | 100% and 99.55% | r11-release, 3644c4b |
| Mutants | 85% and 70% | 93.3% and 80% | r11-release, 3644c4b |
| Register skew | within 300 ps | 0.214 ns slow | r11-release, 3644c4b |
| Own checks (stages, fanout, latency, scan shift, four-state, clock skew, crossing holding registers, floorplan, constraints) | pass | all pass | r11, 3644c4b |

The flow estimates and extracts at sign-off's RC, and its final slack equals
sign-off's (runs/r09_correlation.rst). The ECO repairs in passes that keep every
untouched wire; on r10 and r11 pass 1 took setup from -0.268 to +0.030 ns with
20 cells and pass 2 changed nothing (runs/r10_make_signoff.rst).

CI (`bash .ci/run`) passed on commit 0a409d0 in a fresh clone with an empty
HOME in 4 minutes 36 seconds. The goals are left to the whole sign-off run, since
the outline goal needs the routed layout.

### Open, not checked, or left to the chip

- Release 1.0 breaks a strict reading of the antenna rule at one SRAM address
  input of `g_bank[0]`: ratio 259.9 against 200, with 220 allowed, found
  after the release by the kit's antenna deck made stricter
  (`make check-antenna-strict`). Sign-off's antenna check and the kit's deck
  pass it (runs/release_1_0.rst, Found after the release).

- Crossing mutant 108 (the control holding register loaded while waiting)
  survives sign-off's mutant check, whose bench cannot reach inside the design;
  `make check-cdc-hold` and its fault catch it (doc/verification.rst).
- Metal density was not checked: the block carries no metal fill, and fill is
  left to the chip (doc/integration.rst, Layers).
- The release run leaves out the kit's extra DRC rules, as sign-off does at a
  release over 10,000 cells; they ran and passed in r11.
- Power is from a zero-delay simulation, so glitch power is left out, and no
  dynamic IR drop was analysed.
- No scan capture mode is constrained; mode shift signs off shifting only.
- runs/signoff.csv was written by run r10 (commit e53b3d9); r11 and
  r11-release compared against it and passed.
- Some integration figures (pins, outline, straps) were read on r10's
  database; r11 gives the same LEF, Liberty models and sign-off figures
  (doc/integration.rst, What these notes rest on).

## Hand-off views

`make views` builds, from the final database and sign-off's extraction of it
(`make final-parasitics`): GDS, abstract LEF, netlist, SPEF at both corners
(sign-off's maximum RC at the slow corner, minimum at the fast), Liberty at the
slow and fast corner (each in a session of its own corner), SDC of each mode
with the arrivals resolved, the stage-balance and fanout reports, and a clock
insertion report of each corner. `make
signoff` runs it ahead of the sign-off run. The LEF, both Liberty models and
the three reports of release 1.0 (run r11) are committed under views/, and
sign-off's rebuilt check compares the LEF and Liberty with those it rebuilds
(passed on r11 and r11-release). GDS, netlist and SPEF are not committed: they
come from `make signoff`. doc/integration.rst says how the chip top uses them.

## Release 1.0

| | |
|---|---|
| Commit | 3644c4b |
| Build | run r11: `make signoff NUM_CORES=8` in a fresh clone, empty build folder, no `--record` |
| Release bars | run r11-release: `signoff run --release` on r11's build, the command of `make release` |
| Verdict | SIGNOFF PASS in both runs |
| Hand-off views | those of r11 (`build/views/`); LEF, Liberty and reports committed under views/ |
| Record | runs/release_1_0.rst |
| Open | nothing in signoff/pending; the items listed under Status above |

Commits after 3644c4b change only documents, run records, the picture and
release make targets, views/ (copied from r11's build), and `make views`, which
gained the clock insertion report (scripts/clock_insertion.tcl, run on r11's
build for views/). None changes the RTL, the constraints, the flow up to the
final database or the sign-off configuration.

To build the release again: `make signoff` and then `make release`, in a clean
checkout.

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
| `make check-own` | stage balance, fanout, latency, scan shift, four-state and clock skew checks |
| `make views` | the hand-off views (GDS, LEF, Liberty at both corners, netlist, SPEF, SDC) |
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
