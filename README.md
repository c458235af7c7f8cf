# Howrah-PCI

Howrah-PCI is the phase coherence imaging engine of a portable phased-array
ultrasonic flaw detector ASIC. It images a 16-element array from full-matrix
capture, 256 pixels a tile, and weights each delay-and-sum pixel by the
coherence of its phases. The block is one flat hard macro on IHP SG13G2 with
eight SRAMs, clocked at 133.33 MHz (7.5 ns) in the compute domain and 50 MHz on
its AHB-Lite register bus.

![Placed layout](doc/images/placed.png)

The picture shows run r02: the sample banks and delay RAMs in the north and
south rows, the accumulator pair at the east end, and the lanes in between.

## Status

The design is **not signed off**. It has been built to a routed database at
four lanes (run r03), and at three lanes, the chosen count, through the stages
listed in runs/runs.csv. No whole sign-off run has completed yet, so every
check of the sign-off tool beyond those in the table below is still open.
Figures name their run and commit.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Tile time scaled to four lanes | at most 29,600 cycles | 28,174 (33,635 at three lanes) | bench workload, 125cada |
| Lanes | 3 or 4, nearest 31,000 cells | 3 (33,359 logic cells; 39,090 at four) | r01 record, 125cada |
| Placed setup WNS at the slow corner | within 5% of 7.5 ns | -0.22 ns (four lanes) | r04, 86febcc |
| Utilization at the floorplan after scan | 54% | 54.0% (core 1927.20 x 963.90 um) | r05, 125cada |
| Sample path latency | at most 13 cycles | 11 | check-latency, 86febcc |
| Output path latency | at most 13 cycles | 8 | check-latency, 86febcc |
| Output stage stages | each at least 4.5 ns | 5.22 to 6.57 ns placed | r04, 86febcc |
| Routing | no overflow, no DRC markers | 0 overflow, 0 router violations | r03, e3e399d |
| Register skew | within 300 ps | 322 ps (slow), 208 ps (fast) | r04, 86febcc |
| Setup and hold with extracted parasitics, both corners | met | not yet measured | open |
| Static IR drop | within 3% per rail | not yet measured | open |
| DRC and LVS | clean | not yet run | open |

Bench, coverage and mutants pass under the sign-off tool at three lanes. What is
open stands in signoff/pending with its figure.

## Running it

The sign-off tool `signoff` must be on the PATH, together with OpenROAD,
OpenROAD-flow-scripts in `$FLOW_HOME`, Yosys with its built-in `read_slang`,
Verilator, Icarus Verilog, KLayout and the IHP SG13G2 kit in `$PDK_ROOT`.

| Command | What it does |
|---|---|
| `bash .ci/run` | the CI test: `make ci` |
| `make ci` | model self-check; sign-off lock, design, bench, coverage, mutants and goals; flow through global placement with the constraint and floorplan checks; sign-off's early check on the placed database |
| `make flow` | synthesis to the final GDS, with the ECO stage |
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
| runs/ | the run table and the records of runs that decided something |
