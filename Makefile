FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 8
OPENROAD ?= $(FLOW_HOME)/../tools/install/OpenROAD/bin/openroad

FLOW_BUILD = $(CURDIR)/build/flow
FLOW_TAIL = ihp-sg13g2/howrah_pci/base
RESULTS = $(FLOW_BUILD)/results/$(FLOW_TAIL)

ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
  WORK_HOME=$(FLOW_BUILD) \
  OBJECTS_DIR=$(FLOW_BUILD)/objects/$(FLOW_TAIL) \
  RESULTS_DIR=$(RESULTS) \
  LOG_DIR=$(FLOW_BUILD)/logs/$(FLOW_TAIL) \
  REPORTS_DIR=$(FLOW_BUILD)/reports/$(FLOW_TAIL) \
  NUM_CORES=$(NUM_CORES)

# Database judged by the floorplan and constraint checks
PLACED ?= $(RESULTS)/3_3_place_gp.odb
MODES = func shift flow

.PHONY: synth floorplan place cts route finish global-place global-route ci-flow ci frozen-start \
        check-floorplan check-constraints clean-flow flow $(ECO_ROUNDS) signoff signoff-run views picture final-parasitics release

# FLOW STAGES
synth floorplan place cts route finish:
	$(ORFS) $@

global-place:
	$(ORFS) $(RESULTS)/3_3_place_gp.odb

global-route:
	$(ORFS) $(RESULTS)/5_1_grt.odb

# ECO
# A round repairs the routed database of the stage before it in passes, each
# an openroad session of its own. The first pass reads sign-off's extraction
# of that database, and each later pass extracts the one before it at
# sign-off's RC. Passes end once one finds nothing to change, and the last
# pass's database becomes the fill stage of a flow variant of the round's
# own, whose final report and GDS steps then finish it. One round closes the
# block. A second round, make eco_2, starts from the first one's result and
# must find nothing to change. Passes stop at three: a fourth pass of r34,
# on a block still below ECO_SETUP_FLOOR, crashed OpenROAD (signal 11 in
# GlobalRouter::getPinGridPositions under a rebuffer move).
ECO_ROUNDS = eco eco_2
ECO_PASSES ?= 3
eco_source_eco = base
eco_source_eco_2 = eco
FINAL_STAGE = eco
FINAL_ODB = $(FLOW_BUILD)/results/ihp-sg13g2/howrah_pci/$(FINAL_STAGE)/6_final.odb

orfs_variant = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
  FLOW_VARIANT=$(1) \
  WORK_HOME=$(FLOW_BUILD) \
  OBJECTS_DIR=$(FLOW_BUILD)/objects/ihp-sg13g2/howrah_pci/$(1) \
  RESULTS_DIR=$(FLOW_BUILD)/results/ihp-sg13g2/howrah_pci/$(1) \
  LOG_DIR=$(FLOW_BUILD)/logs/ihp-sg13g2/howrah_pci/$(1) \
  REPORTS_DIR=$(FLOW_BUILD)/reports/ihp-sg13g2/howrah_pci/$(1) \
  NUM_CORES=$(NUM_CORES)

$(ECO_ROUNDS):
	signoff run signoff/howrah_pci.toml -D stage=$(eco_source_$@) --only parasitics --out build/signoff/$(eco_source_$@)
	@results=$(FLOW_BUILD)/results/ihp-sg13g2/howrah_pci; \
	mkdir -p $$results/$@; \
	input=$$results/$(eco_source_$@)/6_final.odb; \
	parasitics=$(CURDIR)/build/signoff/$(eco_source_$@)/parasitics; \
	pass=1; \
	while :; do \
	  output=$$results/$@/6_0_eco_$$pass.odb; \
	  $(call orfs_variant,$@) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=6_0_eco_$$pass \
	    ECO_PASS=$$pass ECO_INPUT=$$input ECO_OUTPUT=$$output ECO_PARASITICS=$$parasitics || exit 1; \
	  input=$$output; \
	  parasitics=; \
	  if grep -qx "changed 0" $$results/$@/6_0_eco_$$pass.status; then break; fi; \
	  if [ $$pass -ge $(ECO_PASSES) ]; then echo "$@: pass $$pass still changed the design"; break; fi; \
	  pass=$$((pass + 1)); \
	done; \
	cp $$input $$results/$@/6_1_fill.odb; \
	cp $${input%.odb}.sdc $$results/$@/6_1_fill.sdc
	$(call orfs_variant,$@) do-6_report do-gds

# Whole build to the final GDS, with the RTL it started from
flow:
	mkdir -p $(FLOW_BUILD)
	{ git rev-parse HEAD; git diff --stat HEAD -- rtl; md5sum rtl/*.sv; } > $(FLOW_BUILD)/rtl_state.txt
	$(ORFS) finish
	$(MAKE) --no-print-directory eco

# CHECKS
check-floorplan:
	FLOORPLAN_ODB=$(RESULTS)/2_floorplan.odb PLACED_ODB=$(PLACED) \
	  $(OPENROAD) -no_init -exit scripts/check_floorplan.tcl

check-constraints:
	@for mode in $(MODES); do \
	  PLACED_ODB=$(PLACED) SDC=constraints/$$mode.sdc \
	    $(OPENROAD) -no_init -exit scripts/check_constraints.tcl || exit 1; \
	done

# Flow through global placement, as CI runs it
ci-flow: global-place
	$(MAKE) --no-print-directory check-constraints
	$(MAKE) --no-print-directory check-floorplan

# The goals are judged by the whole sign-off run: the outline's goal needs the
# routed layout, which CI doesn't build.
ci: ci-flow
	python3 model/check_model.py
	signoff run signoff/howrah_pci.toml --only lock,design,bench,coverage,mutants --out build/signoff/ci
	signoff run signoff/howrah_pci.toml --early $(PLACED) --out build/signoff/early

# FINAL PARASITICS
# Sign-off's own extraction of the final database, at every corner, which the
# views and the own checks read.
FINAL_PARASITICS = build/signoff/final/parasitics

final-parasitics:
	signoff run signoff/howrah_pci.toml -D stage=$(FINAL_STAGE) --only parasitics --out build/signoff/final

# SIGN-OFF
# The project's own checks, judged on the final database. Scripts added later
# join this list.
SIGNOFF_CHECKS = check-floorplan check-constraints check-own check-antenna-strict decap-report power-breakdown

# Every step runs, and the target fails if any of them failed. SIGNOFF_ARGS
# can add --record, which writes the run's figures to runs/signoff.csv.
signoff-run:
	@status=0; \
	signoff run -j $(NUM_CORES) signoff/howrah_pci.toml --out build/signoff/howrah_pci $(SIGNOFF_ARGS) || status=1; \
	for check in $(SIGNOFF_CHECKS); do \
	  $(MAKE) --no-print-directory $$check PLACED=$(FINAL_ODB) || status=1; \
	done; \
	exit $$status

signoff:
	$(MAKE) --no-print-directory clean-flow
	$(MAKE) --no-print-directory flow
	$(MAKE) --no-print-directory final-parasitics
	$(MAKE) --no-print-directory views
	$(MAKE) --no-print-directory signoff-run

# RELEASE
# The release bars, on the build that a clean make signoff left behind: nothing
# may be open, and the slow faults marked release in the configuration run too.
release:
	signoff run -j $(NUM_CORES) signoff/howrah_pci.toml --release --out build/signoff/release

# FROZEN START
# A metal-only change starts from the final database of the release that it
# patches. That database is rebuilt from the release's commit in a worktree
# under build/start, with its own build folder, and copied to build/start.odb,
# the start that sign-off's [frozen] section names.
START_COMMIT ?=
frozen-start:
	@[ -n "$(START_COMMIT)" ] || { echo "frozen-start: give START_COMMIT, the commit of the release to patch"; exit 1; }
	rm -rf build/start build/start.odb
	git worktree prune
	git worktree add --detach build/start/tree $(START_COMMIT)
	mkdir -p build/start/build
	ln -s ../build build/start/tree/build
	$(MAKE) --no-print-directory -C build/start/tree flow NUM_CORES=$(NUM_CORES)
	cp build/start/build/flow/results/ihp-sg13g2/howrah_pci/eco/6_final.odb build/start.odb

clean-flow:
	rm -rf $(FLOW_BUILD)/results $(FLOW_BUILD)/logs $(FLOW_BUILD)/reports $(FLOW_BUILD)/objects
	rm -rf build/signoff/final $(VIEWS) $(CHECKS_DIR)

# LAYOUT PICTURE
# The picture in the README, from the database that sign-off reads, reduced
# to 64 colours so that it stays under 200 KB.
picture:
	@command -v convert >/dev/null || { echo "picture: ImageMagick convert is missing"; exit 1; }
	mkdir -p build/picture
	ODB=$(FINAL_ODB) IMAGE=$(CURDIR)/build/picture/routed.png QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -no_init -exit scripts/layout_picture.tcl
	convert build/picture/routed.png -colors 64 PNG8:doc/images/routed.png
	@size=$$(stat -c %s doc/images/routed.png); [ $$size -le 204800 ] || \
	  { echo "picture: doc/images/routed.png is $$size bytes, over 200 KB"; exit 1; }

# FLOORPLAN PICTURE
# The specification's floorplan figure, from the placed database with the
# cells hidden, since pins are placed only with the cells.
.PHONY: floorplan-picture

floorplan-picture:
	ODB=$(RESULTS)/3_place.odb IMAGE=$(CURDIR)/doc/images/floorplan.png QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -no_init -exit scripts/floorplan_picture.tcl

# HAND-OFF VIEWS
# From the database that sign-off reads and sign-off's own extraction of it,
# which make final-parasitics writes. The SDC of each mode is resolved first,
# since the timing models read it, and each Liberty model is written in a
# session of its own corner. The shipped SDC is then read back alone on the
# netlist in OpenSTA. The clock insertion report reads each corner in a
# session of its own. The stage-balance and fanout reports are copied as they
# stand when they are newer than the database, and made again otherwise. The
# spare cell report is always made again on the views' database, and copied
# even when it fails, since make check-own judges it.
VIEWS = build/views
VIEWS_ODB ?= $(FINAL_ODB)
VIEWS_THREADS ?= 4
VIEWS_ENV = ODB=$(VIEWS_ODB) PARASITICS=$(FINAL_PARASITICS) VIEWS=$(VIEWS)
VIEWS_OPENROAD = $(OPENROAD) -no_init -threads $(VIEWS_THREADS) -exit

views:
	@for spef in slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C; do \
	  [ $(FINAL_PARASITICS)/$$spef.spef -nt $(VIEWS_ODB) ] || \
	    { echo "views: $(FINAL_PARASITICS)/$$spef.spef is missing or older than $(VIEWS_ODB); run make final-parasitics"; exit 1; }; \
	done
	rm -rf $(VIEWS)
	mkdir -p $(VIEWS)/logs
	for mode in func shift; do \
	  MODE=$$mode $(VIEWS_ENV) $(VIEWS_OPENROAD) scripts/views_sdc.tcl || exit 1; \
	done
	for corner in slow fast; do \
	  CORNER=$$corner $(VIEWS_ENV) $(VIEWS_OPENROAD) scripts/views.tcl || exit 1; \
	done
	for mode in func shift; do \
	  MODE=$$mode VIEWS=$(VIEWS) sta -no_init -no_splash -threads $(VIEWS_THREADS) -exit scripts/views_sdc_check.tcl || exit 1; \
	done
	cp $(VIEWS_ODB:.odb=.gds) $(VIEWS)/howrah_pci.gds
	cp $(FINAL_PARASITICS)/slow_1p08V_125C.spef $(VIEWS)/howrah_pci_slow.spef
	cp $(FINAL_PARASITICS)/fast_1p32V_m40C.spef $(VIEWS)/howrah_pci_fast.spef
	echo "# Generated by scripts/clock_insertion.tcl (make views), one corner a session" > $(VIEWS)/howrah_pci_insertion.rpt
	for corner in slow typ fast; do \
	  CORNER=$$corner REPORT=$(VIEWS)/howrah_pci_insertion.rpt $(VIEWS_ENV) $(VIEWS_OPENROAD) scripts/clock_insertion.tcl \
	    > $(VIEWS)/logs/insertion_$$corner.log || exit 1; \
	done
	@for check in stages fanout; do \
	  report=$(CHECKS_DIR)/$$check/report.txt; \
	  [ $$report -nt $(VIEWS_ODB) ] || $(MAKE) --no-print-directory check-$$check; \
	  [ $$report -nt $(VIEWS_ODB) ] || { echo "views: no $$check report of $(VIEWS_ODB)"; exit 1; }; \
	  cp $$report $(VIEWS)/howrah_pci_$$check.rpt; \
	done
	rm -f $(CHECKS_DIR)/spares/spares.rpt
	-$(MAKE) --no-print-directory spares-report LAYOUT_ODB=$(VIEWS_ODB)
	@[ $(CHECKS_DIR)/spares/spares.rpt -nt $(VIEWS_ODB) ] || { echo "views: no spares report of $(VIEWS_ODB)"; exit 1; }
	cp $(CHECKS_DIR)/spares/spares.rpt $(VIEWS)/howrah_pci_spares.rpt

# PORT PATHS
# The worst setup and hold path of each port group, on the database and
# extraction that the views come from, one session for each corner and mode.
PORT_PATHS_ODB ?= $(VIEWS_ODB)
PORT_PATHS_PARASITICS ?= $(FINAL_PARASITICS)
PORT_PATHS_THREADS ?= 4
PORT_PATHS_DIR = build/reports
PORT_PATHS = $(PORT_PATHS_DIR)/port_paths.txt

.PHONY: port-paths

port-paths:
	rm -f $(PORT_PATHS) $(PORT_PATHS).part
	@[ -f $(PORT_PATHS_ODB) ] || { echo "port-paths: $(PORT_PATHS_ODB) is missing"; exit 1; }
	@for spef in slow_1p08V_125C fast_1p32V_m40C; do \
	  [ $(PORT_PATHS_PARASITICS)/$$spef.spef -nt $(PORT_PATHS_ODB) ] || \
	    { echo "port-paths: $(PORT_PATHS_PARASITICS)/$$spef.spef is missing or older than $(PORT_PATHS_ODB); run make final-parasitics"; exit 1; }; \
	done
	mkdir -p $(PORT_PATHS_DIR)/logs
	echo "# Generated by scripts/port_paths.tcl (make port-paths), one corner and mode a session" > $(PORT_PATHS).part
	for corner in slow fast; do \
	  for mode in func shift; do \
	    log=$(PORT_PATHS_DIR)/logs/port_paths_$${corner}_$$mode.log; \
	    CORNER=$$corner MODE=$$mode ODB=$(PORT_PATHS_ODB) PARASITICS=$(PORT_PATHS_PARASITICS) \
	      REPORT=$(PORT_PATHS).part FLOW_HOME=$(FLOW_HOME) \
	      $(OPENROAD) -no_init -threads $(PORT_PATHS_THREADS) -exit scripts/port_paths.tcl > $$log 2>&1 || \
	      { tail -n 5 $$log; exit 1; }; \
	  done; \
	done
	mv $(PORT_PATHS).part $(PORT_PATHS)
	cat $(PORT_PATHS)

# INTEGRATION FIGURES
# The outline, pin ranges, clock and reset pin places and supply straps that
# the integration notes quote, read from the final database.
INTEGRATION_FIGURES_ODB ?= $(VIEWS_ODB)

.PHONY: integration-figures

integration-figures:
	mkdir -p $(PORT_PATHS_DIR)
	ODB=$(INTEGRATION_FIGURES_ODB) REPORT=$(PORT_PATHS_DIR)/integration_figures.txt \
	  $(OPENROAD) -no_init -exit scripts/integration_figures.tcl

include scripts/checks.mk
