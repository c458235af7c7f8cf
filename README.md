# Howrah-PCI

Howrah-PCI is the phase coherence imaging engine of a portable phased-array
ultrasonic flaw detector ASIC. It images a 16-element array from full-matrix
capture, 256 pixels a tile, and weights each delay-and-sum pixel by the
coherence of its phases. The block is one flat hard macro on IHP SG13G2 with
eight SRAMs, clocked at 133.33 MHz (7.5 ns) in the compute domain and 50 MHz on
its AHB-Lite register bus.

![Routed layout](doc/images/routed.png)

The picture shows run r08: the sample banks and delay RAMs in the north and
south rows, the accumulator pair at the east end, and the lanes in between.

## Status

The design is **not signed off**. Run r08, a clean `make signoff` of commit
06b35b7, ends in `SIGNOFF OPEN`: 27 checks pass, DRC and LVS among them, and
two stay open with small misses (one hold endpoint by 20 ps, two SRAM read
data pins above 64 fF). Setup is met in every mode and corner. The RTL is
frozen at commit 0da4b30 (doc/verification.rst, RTL freeze). What is open
stands in signoff/pending with its figure, and the run records in runs/ give
the cause. Figures name their run and commit.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Tile time scaled to four lanes | at most 29,600 cycles | 28,174 (33,635 at three lanes) | r08 sign-off, 06b35b7 |
| Lanes | 3 or 4, nearest 31,000 cells | 3 (33,261 logic cells) | r08 sign-off, 06b35b7 |
| Utilization at the floorplan after scan | 54% | 53.98% (core 1927.20 x 963.90 um) | r08 floorplan, 06b35b7 |
| Setup, extracted, every mode and corner | met | +0.056 ns (slow, func) | r08 sign-off, 06b35b7 |
| Hold, extracted, every mode and corner | met | -0.0196 ns at one SRAM write data pin (slow); open | r08 sign-off, 06b35b7 |
| Slew, capacitance, fanout | Liberty limits | two SRAM read data pins at 75.45 and 71 fF of 64; open | r08 sign-off, 06b35b7 |
| Clock pin slew, ports near the mean arrival | sign-off's | pass | r08 sign-off, 06b35b7 |
| DRC and LVS | clean | pass | r08 sign-off, 06b35b7 |
| Netlist against RTL, equivalence, gate-level bench | pass | pass | r08 sign-off, 06b35b7 |
| Power on the workload | figure | 52.02 mW | r08 sign-off, 06b35b7 |
| Static IR drop | within the limit | 0.11% (1.32 mV) | r08 sign-off, 06b35b7 |
| Coverage | 90% of lines and branches | 100% and 99.55% | r08 sign-off, 06b35b7 |
| Mutants | 85% and 70% | 93.3% and 80% | r08 sign-off, 06b35b7 |
| Sample path latency | at most 13 cycles | 11 | check-latency, r08 |
| Output path latency | at most 13 cycles | 8 | check-latency, r08 |
| Stage floor | every covered stage at least 4.5 ns | 5.92 to 6.59 ns | check-stages, r08 database |
| Direction, select and stall fanout | at most 16 loads | 14, 9 and 2 | check-fanout, r08 |
| Register skew | within 300 ps | 0.277 ns slow, 0.158 ns fast | check-clock-skew, r08 |
| SRAM clock lead | about 0.7 ns | 0.49 to 0.69 ns (slow) | check-clock-skew, r08 |
| Scan | four chains, flushed | 1086/1087/1088/96 flops shift through | check-scan-shift, r08 |
| Four-state after reset | no unknown control output | pass | check-four-state, r08 |

The locked limits give a planned size of 62,000 cells, twice the
requirements' 31,000, and are listed as `lock_cells` in signoff/pending; the
lock file is unchanged. check-stages failed in r08 itself on the renamed offset
row registers and passed on the same database once its stage table was
updated (runs/r08_make_signoff.rst).

CI (`bash .ci/run`) passed in fresh clones of commits 06b35b7 and 63713b2 with
an empty HOME, in about 5 minutes each: the model check, sign-off's lock, design, bench,
coverage, mutants and goals, the flow through global placement with the
constraint and floorplan checks, and the early sign-off check.

## Running it

The sign-off tool `signoff` must be on the PATH, together with OpenROAD,
OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys with its built-in `read_slang`,
Verilator, Icarus Verilog, KLayout and the IHP SG13G2 kit in `$PDK_ROOT`.

| Command | What it does |
|---|---|
| `bash .ci/run` | the CI test: `make ci` |
| `make ci` | model self-check; sign-off lock, design, bench, coverage, mutants and goals; flow through global placement with the constraint and floorplan checks; sign-off's early check on the placed database |
| `make flow` | synthesis to the final GDS, with the three ECO rounds (each runs sign-off's parasitics check first) |
| `make picture` | the layout picture above, from the final database |
| `make power-sources` | the IR feed points in signoff/howrah_pci.toml, from the floorplan's straps |
| `make signoff` | a clean rebuild, the whole sign-off run and the project's own checks (hours) |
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
