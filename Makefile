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

.PHONY: synth floorplan place cts route finish global-place global-route ci-flow ci \
        check-floorplan check-constraints clean-flow flow $(ECO_ROUNDS) signoff signoff-run views picture

# FLOW STAGES
synth floorplan place cts route finish:
	$(ORFS) $@

global-place:
	$(ORFS) $(RESULTS)/3_3_place_gp.odb

global-route:
	$(ORFS) $(RESULTS)/5_1_grt.odb

# ECO
# Each round repairs the routed database of the stage before it, timed with
# sign-off's extraction of that database, and writes the fill stage of a flow
# variant of its own, whose final report and GDS steps then finish it.
ECO_ROUNDS = eco eco_2 eco_3
eco_source_eco = base
eco_source_eco_2 = eco
eco_source_eco_3 = eco_2
FINAL_STAGE = eco_3
FINAL_ODB = $(FLOW_BUILD)/results/ihp-sg13g2/howrah_pci/$(FINAL_STAGE)/6_final.odb

orfs_variant = $(MAKE) --no-print-directory -C $(FLOW_HOME) \
  DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
  FLOW_VARIANT=$(1) \
  WORK_HOME=$(FLOW_BUILD) \
  OBJECTS_DIR=$(FLOW_BUILD)/objects/ihp-sg13g2/howrah_pci/$(1) \
  RESULTS_DIR=$(FLOW_BUILD)/results/ihp-sg13g2/howrah_pci/$(1) \
  LOG_DIR=$(FLOW_BUILD)/logs/ihp-sg13g2/howrah_pci/$(1) \
  REPORTS_DIR=$(FLOW_BUILD)/reports/ihp-sg13g2/howrah_pci/$(1) \
  ECO_SOURCE=$(FLOW_BUILD)/results/ihp-sg13g2/howrah_pci/$(2) \
  ECO_PARASITICS=$(CURDIR)/build/signoff/$(2)/parasitics \
  NUM_CORES=$(NUM_CORES)

$(ECO_ROUNDS):
	signoff run signoff/howrah_pci.toml -D stage=$(eco_source_$@) --only parasitics --out build/signoff/$(eco_source_$@)
	$(call orfs_variant,$@,$(eco_source_$@)) run RUN_SCRIPT=$(CURDIR)/flow/eco.tcl RUN_LOG_NAME_STEM=6_0_eco
	$(call orfs_variant,$@,$(eco_source_$@)) do-6_report do-gds

# Whole build to the final GDS, with the RTL it started from
flow:
	mkdir -p $(FLOW_BUILD)
	{ git rev-parse HEAD; git diff --stat HEAD -- rtl; md5sum rtl/*.sv; } > $(FLOW_BUILD)/rtl_state.txt
	$(ORFS) finish
	$(MAKE) --no-print-directory eco
	$(MAKE) --no-print-directory eco_2
	$(MAKE) --no-print-directory eco_3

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

ci: ci-flow
	python3 model/check_model.py
	signoff run signoff/howrah_pci.toml --only lock,design,bench,coverage,mutants,goals --out build/signoff/ci
	signoff run signoff/howrah_pci.toml --early $(PLACED) --out build/signoff/early

# SIGN-OFF
# The project's own checks, judged on the final database. Scripts added later
# join this list.
SIGNOFF_CHECKS = check-floorplan check-constraints check-own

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
	$(MAKE) --no-print-directory signoff-run

clean-flow:
	rm -rf $(FLOW_BUILD)/results $(FLOW_BUILD)/logs $(FLOW_BUILD)/reports $(FLOW_BUILD)/objects

# LAYOUT PICTURE
# The picture in the README, from the database that sign-off reads.
picture:
	ODB=$(FINAL_ODB) IMAGE=$(CURDIR)/doc/images/routed.png QT_QPA_PLATFORM=offscreen \
	  $(OPENROAD) -no_init -exit scripts/layout_picture.tcl

# HAND-OFF VIEWS
# Each Liberty model is written in a session of its own corner. The views come
# from the database that sign-off reads.
VIEWS = $(CURDIR)/build/views
VIEWS_ODB ?= $(FINAL_ODB)

views:
	mkdir -p $(VIEWS)
	for corner in slow fast; do \
	  ODB=$(VIEWS_ODB) CORNER=$$corner VIEWS=$(VIEWS) $(OPENROAD) -no_init -exit scripts/views.tcl || exit 1; \
	done
	cp $(VIEWS_ODB:.odb=.gds) $(VIEWS)/howrah_pci.gds
	cp constraints/func.sdc constraints/shift.sdc $(VIEWS)/

include scripts/checks.mk
