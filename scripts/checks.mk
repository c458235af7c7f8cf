# OWN CHECKS
RUN_CHECK = CHECKS_DIR=$(CHECKS_DIR) sh scripts/run_check.sh
CHECKS_DIR = build/checks
CHECK_SDC ?= constraints/func.sdc
CHECK_THREADS ?= 2

# Liberty files as the flow reads them
flow_value = $(shell $(MAKE) --no-print-directory -s -C $(FLOW_HOME) DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
  print-$(1) 2>/dev/null | sed -n 's/^$(1): //p')
SLOW_LIBS ?= $(call flow_value,SLOW_LIB_FILES)
FAST_LIBS ?= $(call flow_value,FAST_LIB_FILES)
TYP_LIBS ?= $(call flow_value,TYP_LIB_FILES)
SLOW_CELL_LIB = $(filter %/sg13g2_stdcell_slow_1p08V_125C.lib,$(SLOW_LIBS))
SLOW_MACRO_LIBS = $(filter-out $(SLOW_CELL_LIB),$(SLOW_LIBS))

# Databases
# Once the final database exists, every check reads it, timed with
# sign-off's extraction of it at each corner (make final-parasitics). Until
# then the layout checks read the placement and the skew check the clock
# tree step, with parasitics estimated from placement.
# The SPEF paths are set without a wildcard, so that a missing extraction
# fails the check instead of leaving it to the flow's nominal SPEF.
CHECK_FINAL_ODB ?= $(wildcard $(FINAL_ODB))
LAYOUT_ODB ?= $(or $(CHECK_FINAL_ODB),$(RESULTS)/3_place.odb)
TREE_ODB ?= $(or $(CHECK_FINAL_ODB),$(RESULTS)/4_cts.odb)
SCAN_ODB ?= $(LAYOUT_ODB)
SLOW_SPEF ?= $(if $(CHECK_FINAL_ODB),$(FINAL_PARASITICS)/slow_1p08V_125C.spef)
FAST_SPEF ?= $(if $(CHECK_FINAL_ODB),$(FINAL_PARASITICS)/fast_1p32V_m40C.spef)
TYP_SPEF ?= $(if $(CHECK_FINAL_ODB),$(FINAL_PARASITICS)/typ_1p20V_25C.spef)

# Simulation models
RTL_FILES = rtl/howrah_pci_pkg.sv $(filter-out rtl/howrah_pci_pkg.sv,$(sort $(wildcard rtl/*.sv)))
SRAM_MODELS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
SRAM_FILES = $(SRAM_MODELS)/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
  $(SRAM_MODELS)/RM_IHPSG13_1P_256x32_c2_bm_bist.v $(SRAM_MODELS)/RM_IHPSG13_1P_256x48_c2_bm_bist.v
CELL_MODELS = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog

OWN_CHECKS = check-stages check-fanout check-latency check-scan-shift check-four-state check-clock-skew \
  check-cdc-hold check-port-boundary spares-report clock-nets

.PHONY: check-own $(OWN_CHECKS)

# STAGE BALANCE AND FANOUT
check-stages:
	@CHECK_DIR=$(CHECKS_DIR)/stages CHECK_ODB=$(LAYOUT_ODB) CHECK_SPEF=$(SLOW_SPEF) CHECK_SDC=$(CHECK_SDC) \
	  SLOW_LIBS="$(SLOW_LIBS)" FLOW_HOME=$(FLOW_HOME) \
	  $(RUN_CHECK) stages $(OPENROAD) -no_init -threads $(CHECK_THREADS) -exit scripts/stage_balance.tcl

check-fanout:
	@CHECK_DIR=$(CHECKS_DIR)/fanout CHECK_ODB=$(LAYOUT_ODB) \
	  $(RUN_CHECK) fanout $(OPENROAD) -no_init -threads $(CHECK_THREADS) -exit scripts/fanout.tcl

# SPARE CELLS
# The clusters, their ties and their reach over the logic cells, listed in
# $(CHECKS_DIR)/spares/spares.rpt, which make views copies.
spares-report:
	@CHECK_DIR=$(CHECKS_DIR)/spares CHECK_ODB=$(LAYOUT_ODB) \
	  $(RUN_CHECK) spares $(OPENROAD) -no_init -threads $(CHECK_THREADS) -exit scripts/spares_report.tcl

# CLOCK TREE
# One session a corner, so that no corner's latency leaks into the other.
check-clock-skew:
	@$(RUN_CHECK) clock-skew sh -c 'status=0; \
	  for corner in slow fast; do \
	    if [ $$corner = slow ]; then libs="$(SLOW_LIBS)"; spef="$(SLOW_SPEF)"; \
	    else libs="$(FAST_LIBS)"; spef="$(FAST_SPEF)"; fi; \
	    mkdir -p $(CHECKS_DIR)/clock-skew/$$corner; \
	    CHECK_DIR=$(CHECKS_DIR)/clock-skew/$$corner CHECK_CORNER=$$corner CHECK_LIBS="$$libs" \
	      CHECK_ODB=$(TREE_ODB) CHECK_SPEF="$$spef" CHECK_SDC=$(CHECK_SDC) FLOW_HOME=$(FLOW_HOME) \
	      $(OPENROAD) -no_init -threads $(CHECK_THREADS) -exit scripts/clock_skew.tcl || status=1; \
	  done; \
	  exit $$status'

# CLOCK NETS
# Worst slew at the sinks of every clock net, in ps. The tree is sized for
# 150 ps at the slow corner (specification, Clock trees), and 120 ps at the
# typical corner keeps a fifth of sign-off's 150 ps limit for the ECO. The
# check reads an extraction only, so it runs once the final database exists.
CLOCK_NETS_ODB ?= $(or $(CHECK_FINAL_ODB),$(FINAL_ODB))
CLOCK_SLEW_SLOW ?= 150
CLOCK_SLEW_TYPICAL ?= 120

.PHONY: clock-nets

clock-nets:
	@$(RUN_CHECK) clock-nets sh -c 'status=0; \
	  for corner in slow typ; do \
	    if [ $$corner = slow ]; then libs="$(SLOW_LIBS)"; spef="$(SLOW_SPEF)"; limit=$(CLOCK_SLEW_SLOW); \
	    else libs="$(TYP_LIBS)"; spef="$(TYP_SPEF)"; limit=$(CLOCK_SLEW_TYPICAL); fi; \
	    mkdir -p $(CHECKS_DIR)/clock-nets/$$corner; \
	    CHECK_DIR=$(CHECKS_DIR)/clock-nets/$$corner CHECK_CORNER=$$corner CHECK_LIBS="$$libs" CHECK_SLEW_LIMIT=$$limit \
	      CHECK_ODB=$(CLOCK_NETS_ODB) CHECK_SPEF="$$spef" CHECK_SDC=$(CHECK_SDC) FLOW_HOME=$(FLOW_HOME) \
	      $(OPENROAD) -no_init -threads $(CHECK_THREADS) -exit scripts/clock_nets.tcl || status=1; \
	  done; \
	  exit $$status'

# PORT BOUNDARY
# Limits in um and fF. A database before routing has no extraction, so it is
# checked for buffers and distance alone, and only when asked for with
# PORT_BOUNDARY_ODB=<placed database> SLOW_SPEF= PORT_BOUNDARY_PLACED=1.
PORT_BOUNDARY_ODB ?= $(or $(CHECK_FINAL_ODB),$(FINAL_ODB))
PORT_BUFFER_DISTANCE ?= 40
PORT_STUB_CAPACITANCE ?= 10
PORT_INPUT_LOAD ?= 20
PORT_BOUNDARY_PLACED ?= 0

check-port-boundary:
	@CHECK_DIR=$(CHECKS_DIR)/port-boundary CHECK_ODB=$(PORT_BOUNDARY_ODB) CHECK_SPEF=$(SLOW_SPEF) CHECK_SDC=$(CHECK_SDC) \
	  SLOW_LIBS="$(SLOW_LIBS)" PORT_BUFFER_DISTANCE=$(PORT_BUFFER_DISTANCE) PORT_STUB_CAPACITANCE=$(PORT_STUB_CAPACITANCE) \
	  PORT_INPUT_LOAD=$(PORT_INPUT_LOAD) PORT_BOUNDARY_PLACED=$(PORT_BOUNDARY_PLACED) \
	  $(RUN_CHECK) port-boundary $(OPENROAD) -no_init -threads $(CHECK_THREADS) -exit scripts/port_boundary.tcl

# LATENCY
check-latency:
	@$(RUN_CHECK) latency sh -c '\
	  verilator --binary --timing --timescale 1ns/1ps -j $(CHECK_THREADS) -Wno-fatal -Wno-lint -Wno-style \
	    --top-module latency_tb -Mdir $(CHECKS_DIR)/latency/obj -o Vlatency \
	    tests/latency/latency_tb.sv $(RTL_FILES) tests/models/clock_gate_cell.v $(SRAM_FILES) && \
	  $(CHECKS_DIR)/latency/obj/Vlatency'

# CROSSING HOLDING REGISTERS
# The sign-off bench with a checker bound into both crossings, in Verilator with
# the kit's SRAM models, once for each run that design.json lists. Sign-off's
# bench may not reach inside the design, so the checker stays out of it.
CDC_HOLD_DIR = $(CHECKS_DIR)/cdc-hold

check-cdc-hold:
	@$(RUN_CHECK) cdc-hold sh -c '\
	  verilator --binary --timing --timescale 1ns/1ps -j $(CHECK_THREADS) -Wno-fatal -Wno-lint -Wno-style \
	    -Wno-UNOPTFLAT -Wno-ZERODLY --x-initial unique --x-assign unique --top-module howrah_pci_tb -Mdir $(CDC_HOLD_DIR)/obj -o Vbench \
	    $(RTL_FILES) tests/models/clock_gate_cell.v $(SRAM_FILES) tb/howrah_pci_tb.sv tests/cdc_hold/cdc_hold_check.sv && \
	  python3 tests/cdc_hold/run_bench.py $(CDC_HOLD_DIR)/obj/Vbench $(CDC_HOLD_DIR)/runs'

# SCAN SHIFT
# Cells are modelled from the slow Liberty, whose flops update without a
# race behind a clock tree, and the SRAMs are black boxes.
SCAN_DIR = $(CHECKS_DIR)/scan-shift

check-scan-shift:
	@CHECK_DIR=$(SCAN_DIR) CHECK_ODB=$(SCAN_ODB) $(RUN_CHECK) scan-shift sh -c '\
	  $(OPENROAD) -no_init -exit scripts/scan_netlist.tcl && \
	  yosys -q -p "read_liberty -ignore_miss_func $(SLOW_CELL_LIB); write_verilog -noattr $(SCAN_DIR)/cells.v; \
	    design -reset; read_liberty -lib $(SLOW_MACRO_LIBS); write_verilog -blackboxes -noattr $(SCAN_DIR)/macros.v" && \
	  iverilog -g2012 -o $(SCAN_DIR)/scan_shift.vvp -s scan_shift_tb tests/scan_shift/scan_shift_tb.sv \
	    tests/models/clock_gate_cell.v $(SCAN_DIR)/cells.v $(SCAN_DIR)/macros.v $(SCAN_DIR)/netlist.v && \
	  vvp -n $(SCAN_DIR)/scan_shift.vvp $$(cat $(SCAN_DIR)/chains.args)'

# FOUR-STATE SIMULATION
check-four-state:
	@$(RUN_CHECK) four-state sh -c '\
	  iverilog -g2012 -o $(CHECKS_DIR)/four-state/four_state.vvp -s four_state_tb tests/four_state/four_state_tb.sv \
	    $(RTL_FILES) $(SRAM_FILES) $(CELL_MODELS)/sg13g2_udp.v $(CELL_MODELS)/sg13g2_stdcell.v && \
	  vvp -n $(CHECKS_DIR)/four-state/four_state.vvp'

# ALL OWN CHECKS
check-own:
	@failed=0; \
	for target in $(OWN_CHECKS); do \
	  echo "$$target"; \
	  $(MAKE) --no-print-directory $$target || failed=$$((failed + 1)); \
	done; \
	echo "$$(($(words $(OWN_CHECKS)) - failed)) passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# POWER FEED POINTS
# Only the lines between the two markers in the [power] table are rewritten.
# The file is replaced only when each marker was found once and in order, so
# a lost end marker never truncates it.
POWER_ODB ?= $(RESULTS)/2_floorplan.odb
POWER_TOML = signoff/howrah_pci.toml
POWER_DIR ?= build/power
CHIP_STRAP_PITCH ?= 140
CHIP_STRAP_OFFSET ?= 37.5

.PHONY: power-sources

power-sources:
	mkdir -p $(POWER_DIR)
	rm -f $(POWER_DIR)/feed_points.toml
	ODB=$(POWER_ODB) CHIP_STRAP_PITCH=$(CHIP_STRAP_PITCH) CHIP_STRAP_OFFSET=$(CHIP_STRAP_OFFSET) \
	  OUT=$(POWER_DIR)/feed_points.toml $(OPENROAD) -no_init -exit scripts/power_sources.tcl
	awk -v points=$(POWER_DIR)/feed_points.toml ' \
	  /^# FEED POINTS: / { print; while ((getline line < points) > 0) print line; opening++; inside = 1; next } \
	  /^# END OF FEED POINTS$$/ && inside { closing++; inside = 0 } \
	  !inside { print } \
	  END { if (opening != 1 || closing != 1) { print FILENAME ": the two feed point markers must appear once each, in order" > "/dev/stderr"; exit 1 } }' \
	  $(POWER_TOML) > $(POWER_DIR)/howrah_pci.toml
	mv $(POWER_DIR)/howrah_pci.toml $(POWER_TOML)

# POWER BREAKDOWN
# Sign-off's typical power of the final database split into clock network,
# registers and the rest, from the inputs of sign-off's own power step, each
# of which can be set on the command line (BREAKDOWN_ACTIVITY=...). Sign-off
# models the SRAMs with its own copies of their Liberty files, so those
# copies are read here too.
# The breakdown reads copies under build/power/signoff, taken from sign-off's
# folder whenever it holds them, since sign-off copies no folder of its own
# into the copy where it plants a fault.
POWER_SIGNOFF = build/signoff/howrah_pci
POWER_INPUTS = build/power/signoff
POWER_INPUT_FILES = parasitics/typ_1p20V_25C.spef activity/activity.tcl power/ports.sdc \
  power/macro0.lib power/macro1.lib power/instances.tsv report.json
BREAKDOWN_ODB ?= $(FINAL_ODB)
BREAKDOWN_SPEF ?= $(POWER_INPUTS)/typ_1p20V_25C.spef
BREAKDOWN_ACTIVITY ?= $(POWER_INPUTS)/activity.tcl
BREAKDOWN_PORTS ?= $(POWER_INPUTS)/ports.sdc
BREAKDOWN_LIBS ?= $(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_typ_1p20V_25C.lib \
  $(POWER_INPUTS)/macro0.lib $(POWER_INPUTS)/macro1.lib
BREAKDOWN_REPORT ?= $(POWER_INPUTS)/report.json
BREAKDOWN_INSTANCES ?= $(POWER_INPUTS)/instances.tsv
BREAKDOWN_THREADS ?= 4

.PHONY: power-breakdown

power-breakdown:
	@mkdir -p $(POWER_INPUTS)
	@for file in $(POWER_INPUT_FILES); do \
	  if [ -f $(POWER_SIGNOFF)/$$file ]; then cp $(POWER_SIGNOFF)/$$file $(POWER_INPUTS)/; fi; \
	done
	@BREAKDOWN_ODB=$(BREAKDOWN_ODB) BREAKDOWN_SPEF=$(BREAKDOWN_SPEF) BREAKDOWN_ACTIVITY=$(BREAKDOWN_ACTIVITY) \
	  BREAKDOWN_PORTS=$(BREAKDOWN_PORTS) BREAKDOWN_LIBS="$(BREAKDOWN_LIBS)" BREAKDOWN_REPORT=$(BREAKDOWN_REPORT) \
	  BREAKDOWN_INSTANCES=$(BREAKDOWN_INSTANCES) BREAKDOWN_OUT=$(POWER_DIR)/breakdown.txt \
	  $(OPENROAD) -no_init -threads $(BREAKDOWN_THREADS) -exit scripts/power_breakdown.tcl

# STRICT ANTENNA CHECK
# The kit's antenna deck made stricter at run time, on the final GDS: a net
# counts as protected on a layer only where diffusion joins it by that layer
# (scripts/antenna_strict.py). About five minutes on three threads.
ANTENNA_GDS ?= $(FINAL_ODB:.odb=.gds)
ANTENNA_THREADS ?= 3
PYTHON_EXE ?= python3
.PHONY: check-antenna-strict
check-antenna-strict:
	@$(RUN_CHECK) antenna-strict $(PYTHON_EXE) scripts/antenna_strict.py $(ANTENNA_GDS) howrah_pci \
	  $(CHECKS_DIR)/antenna-strict $(ANTENNA_THREADS)

# DECOUPLING CAPACITANCE
# The kit gives no capacitance for its decap cells, so it is measured in
# ngspice from the kit's cell netlist and models. The report reads the
# typical figures and fails on a database without decap.
DECAP_DIR = build/decap
DECAP_ODB ?= $(FINAL_ODB)

.PHONY: decap-capacitance decap-report

decap-capacitance:
	bash scripts/decap_capacitance.sh $(DECAP_DIR)

decap-report: decap-capacitance
	ODB=$(DECAP_ODB) CAPACITANCE=$(DECAP_DIR)/capacitance.txt REPORT=$(DECAP_DIR)/report.txt \
	  $(OPENROAD) -no_init -threads $(CHECK_THREADS) -exit scripts/decap_report.tcl
