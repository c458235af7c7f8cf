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

.PHONY: synth floorplan place cts route finish global-place ci-flow ci \
        check-floorplan check-constraints clean-flow

# FLOW STAGES
synth floorplan place cts route finish:
	$(ORFS) $@

global-place:
	$(ORFS) $(RESULTS)/3_3_place_gp.odb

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
	signoff run signoff/howrah_pci.toml --only lock,design,bench
	signoff run signoff/howrah_pci.toml --early $(PLACED)

clean-flow:
	rm -rf $(FLOW_BUILD)/results $(FLOW_BUILD)/logs $(FLOW_BUILD)/reports $(FLOW_BUILD)/objects
