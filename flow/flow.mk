# Implementation flow, synthesis through placement

FLOW_HOME ?= /opt/orfs/flow
FLOW_THREADS ?= 8
FLOW_BUILD = build/flow
ORFS_RESULTS = $(FLOW_BUILD)/orfs/results/ihp-sg13g2/mdet_chip/base
ORFS_REPORTS = $(FLOW_BUILD)/orfs/reports/ihp-sg13g2/mdet_chip/base
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config.mk NUM_CORES=$(FLOW_THREADS)
FLOW_STAGE = $(ORFS) run RUN_SCRIPT
STAGE_TIMER = /usr/bin/time -f "$@ %e s" -a -o $(FLOW_BUILD)/stage_times.txt

FLOW_RTL := $(if $(wildcard design.json),$(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'))
FLOW_SDC := $(wildcard flow/constraints/*.sdc)
TIMING_MODES = func bist scan_shift scan_capture

.PHONY: flow-synth flow-floorplan flow-pdn flow-place flow-timing flow-image check-floorplan check-floorplan-case check-timing-case ci-flow flow-clean

flow-synth: $(FLOW_BUILD)/1_synth.v
flow-floorplan: $(FLOW_BUILD)/2_floorplan.odb
flow-pdn: $(FLOW_BUILD)/3_pdn.odb
flow-place: $(FLOW_BUILD)/4_place.odb

# Synthesis
# ORFS does not see a change of settings, so its netlist is cleared first.
$(FLOW_BUILD)/1_synth.v: design.json $(FLOW_RTL) flow/config.mk
	mkdir -p $(FLOW_BUILD)
	$(ORFS) clean_synth
	$(STAGE_TIMER) $(ORFS) $(CURDIR)/$(ORFS_RESULTS)/1_2_yosys.v
	cp $(ORFS_RESULTS)/1_2_yosys.v $@
	cp $(ORFS_REPORTS)/synth_stat.txt $(FLOW_BUILD)/synth_stat.txt

# Floorplan, power grid and placement
$(FLOW_BUILD)/2_floorplan.odb: $(FLOW_BUILD)/1_synth.v flow/floorplan.tcl flow/libraries.tcl flow/config.mk
	$(STAGE_TIMER) $(FLOW_STAGE)=flow/floorplan.tcl RUN_LOG_NAME_STEM=2_floorplan

$(FLOW_BUILD)/3_pdn.odb: $(FLOW_BUILD)/2_floorplan.odb flow/pdn.tcl
	$(STAGE_TIMER) $(FLOW_STAGE)=flow/pdn.tcl RUN_LOG_NAME_STEM=3_pdn

$(FLOW_BUILD)/4_1_global_place.odb: $(FLOW_BUILD)/3_pdn.odb flow/global_place.tcl $(FLOW_SDC)
	$(STAGE_TIMER) $(FLOW_STAGE)=flow/global_place.tcl RUN_LOG_NAME_STEM=4_1_global_place

$(FLOW_BUILD)/4_place.odb: $(FLOW_BUILD)/4_1_global_place.odb flow/place.tcl
	$(STAGE_TIMER) $(FLOW_STAGE)=flow/place.tcl RUN_LOG_NAME_STEM=4_2_place

# Constraint checks in every mode, with placed slack
# The four modes can run side by side (make -j 4) on two threads each.
TIMING_THREADS ?= 2
TIMING_REPORTS = $(foreach mode,$(TIMING_MODES),$(FLOW_BUILD)/reports/$(mode).slack)
flow-timing: $(TIMING_REPORTS)

$(FLOW_BUILD)/reports/%.slack: $(FLOW_BUILD)/4_place.odb flow/check_timing.tcl $(FLOW_SDC)
	$(STAGE_TIMER) $(ORFS) NUM_CORES=$(TIMING_THREADS) run \
	  RUN_SCRIPT=flow/check_timing.tcl RUN_LOG_NAME_STEM=timing_$* \
	  TIMING_MODE=$* TIMING_DATABASE=$(FLOW_BUILD)/4_place.odb

# Floorplan and scan targets
check-floorplan: $(FLOW_BUILD)/4_place.odb
	openroad -exit -no_init -threads $(FLOW_THREADS) scripts/check_floorplan.tcl

# A flipped macro must fail the floorplan check, and for the right reason
check-floorplan-case: $(FLOW_BUILD)/4_place.odb
	openroad -exit -no_init tests/cases/flipped_macro/flip_macro.tcl
	if PLACED_DB=$(FLOW_BUILD)/cases/flipped_macro.odb openroad -exit -no_init scripts/check_floorplan.tcl \
	    > $(FLOW_BUILD)/cases/flipped_macro.log; then \
	  echo "check_floorplan passed a flipped macro"; exit 1; \
	fi
	grep "MISS N1: .*u_bank0_a/u_macro stands MX" $(FLOW_BUILD)/cases/flipped_macro.log

# A constraint that matches nothing must fail the timing checks
check-timing-case: $(FLOW_BUILD)/4_place.odb
	mkdir -p $(FLOW_BUILD)/cases
	if $(ORFS) NUM_CORES=$(TIMING_THREADS) run RUN_SCRIPT=flow/check_timing.tcl RUN_LOG_NAME_STEM=timing_case \
	    TIMING_MODE=case TIMING_SDC=tests/cases/unmatched_constraint/func.sdc \
	    TIMING_DATABASE=$(FLOW_BUILD)/4_place.odb > $(FLOW_BUILD)/cases/unmatched_constraint.log 2>&1; then \
	  echo "check_timing passed a constraint that matches nothing"; exit 1; \
	fi
	grep "matches nothing: .*test_mod\*/QQ" $(FLOW_BUILD)/cases/unmatched_constraint.log

# Layout picture for the run records
FLOW_IMAGE ?= runs/placement.png
flow-image: $(FLOW_BUILD)/4_place.odb
	$(FLOW_STAGE)=flow/image.tcl RUN_LOG_NAME_STEM=image IMAGE_FILE=$(CURDIR)/$(FLOW_IMAGE)

# CI: synthesis to placement, checks, early sign-off
ci-flow: $(FLOW_BUILD)/4_place.odb
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) -j 4 flow-timing
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) check-floorplan check-floorplan-case check-timing-case
	signoff run signoff/mdet_chip.toml --early $(FLOW_BUILD)/4_place.odb -j $(FLOW_THREADS)

flow-clean:
	rm -rf $(FLOW_BUILD)/orfs $(FLOW_BUILD)/*.odb $(FLOW_BUILD)/1_synth.v $(FLOW_BUILD)/reports $(FLOW_BUILD)/stage_times.txt
