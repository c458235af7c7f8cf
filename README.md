# Howrah-PCI

Howrah-PCI is the phase coherence imaging engine of a portable phased-array
ultrasonic flaw detector ASIC. It images a 16-element array from full-matrix
capture, 256 pixels a tile, and weights each delay-and-sum pixel by the
coherence of its phases. The block is one flat hard macro on IHP SG13G2 with
eight SRAMs, clocked at 133.33 MHz (7.5 ns) in the compute domain and 50 MHz on
its AHB-Lite register bus.

![Routed layout](doc/images/routed.png)

The picture shows run r05: the sample banks and delay RAMs in the north and
south rows, the accumulator pair at the east end, and the lanes in between.

## Status

The design is **not signed off**. At three lanes, the chosen count, it has been
built to a routed database with no router violations (run r05), and part of
the sign-off has been run on it (the excerpt is in runs/signoff_excerpt.txt).
The whole sign-off run, the ECO stage and RTL freeze are still open. What is
open stands in signoff/pending with its figure. Figures name their run and
commit.

| Target | Limit | Measured | Run, commit |
|---|---|---|---|
| Tile time scaled to four lanes | at most 29,600 cycles | 28,174 (33,635 at three lanes) | bench workload, 125cada |
| Lanes | 3 or 4, nearest 31,000 cells | 3 (33,359 logic cells; 39,090 at four) | r01 record, 125cada |
| Utilization at the floorplan after scan | 54% | 53.97% (core 1927.20 x 963.90 um) | r05, 125cada |
| Placed setup at the slow corner | within 5% of 7.5 ns | -0.23 ns WNS, -12.59 ns TNS | r05, 125cada |
| Setup, extracted, slow corner (sign-off) | met | -0.455 ns, 10 endpoints in the output stage | r05 partial sign-off |
| Hold, extracted, all corners (sign-off) | met | -0.069 ns func slow (SRAM write data), -1.755 ns in shift mode | r05 partial sign-off |
| Slew, capacitance, fanout (sign-off) | Liberty limits | SRAM read data up to 113.8 fF of 64, clk_fabric root fanout 16 of 8 | r05 partial sign-off |
| Placement, macros, grid, antennas, crossings, structure (sign-off) | clean | pass | r05 partial sign-off |
| Routing | no overflow, no markers | 0 overflow, 0 router violations | r05, 125cada |
| Sample path latency | at most 13 cycles | 11 | check-latency, 86febcc |
| Output path latency | at most 13 cycles | 8 | check-latency, 86febcc |
| Stage floor | every covered stage at least 4.5 ns | 5.8 to 6.9 ns | check-stages on r05 placement |
| Direction, select and stall fanout | at most 16 loads | 14, 9 and 2 | check-fanout on r05 placement |
| Register skew | within 300 ps | 0.397 ns slow, 0.174 ns fast | check-clock-skew on r05 tree |
| SRAM clock lead | about 0.7 ns | 0.44 to 0.71 ns (slow) | check-clock-skew on r05 tree |
| Scan | four chains, flushed | 1305/1305/1306/96 flops shift through | check-scan-shift, 86febcc |
| Static IR drop | within 3% per rail | not measured | open |
| DRC and LVS | clean | not run | open |

Bench, coverage, mutants and the throughput goal pass under the sign-off tool
at three lanes, in CI. `bash .ci/run` passed in a fresh clone of commit 7e9e2da
with an empty HOME in about 10 minutes.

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
