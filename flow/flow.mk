# Implementation flow, synthesis through placement

FLOW_HOME ?= /opt/orfs/flow
FLOW_THREADS ?= 8
# Detailed route and the ECO's route: each pinned to the count that built
# the recorded database, since the router repeats exactly only at a fixed
# thread count
ROUTE_THREADS ?= 14
ECO_THREADS ?= 12
ECO_FIX_THREADS ?= 10
ECO_LAST_THREADS ?= 12
FLOW_BUILD = build/flow
ORFS_RESULTS = $(FLOW_BUILD)/orfs/results/ihp-sg13g2/mdet_chip/base
ORFS_REPORTS = $(FLOW_BUILD)/orfs/reports/ihp-sg13g2/mdet_chip/base
ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config.mk NUM_CORES=$(FLOW_THREADS)
FLOW_STAGE = $(ORFS) run RUN_SCRIPT
STAGE_TIMER = /usr/bin/time -f "$@ %e s" -a -o $(FLOW_BUILD)/stage_times.txt

FLOW_RTL := $(if $(wildcard design.json),$(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))'))
FLOW_SDC := $(wildcard flow/constraints/*.sdc)
TIMING_MODES = func bist scan_shift scan_capture

.PHONY: flow-route-timing flow-route-final flow-synth flow-synth-timing flow-floorplan flow-pdn flow-global-place flow-place flow-cts flow-grt flow-route flow-eco flow-eco-fix flow-eco-third flow-eco-last flow-final flow-views flow-timing flow-global-timing flow-image check-floorplan check-floorplan-case check-floorplan-spare-case check-floorplan-layer-case check-timing-case wire-dots-case ci-flow flow-clean

flow-synth: $(FLOW_BUILD)/1_synth.v
flow-floorplan: $(FLOW_BUILD)/2_floorplan.odb
flow-pdn: $(FLOW_BUILD)/3_pdn.odb
flow-global-place: $(FLOW_BUILD)/4_1_global_place.odb
flow-place: $(FLOW_BUILD)/4_place.odb
flow-cts: $(FLOW_BUILD)/5_1_cts.odb
flow-grt: $(FLOW_BUILD)/5_2_grt.odb
flow-route: $(FLOW_BUILD)/5_3_route.odb
flow-final: $(FLOW_BUILD)/6_final.odb
flow-route-final: $(FLOW_BUILD)/5_3_final.odb
flow-eco: $(FLOW_BUILD)/5_4_eco.odb
flow-eco-fix: $(FLOW_BUILD)/5_5_fix.odb
flow-eco-third: $(FLOW_BUILD)/5_6_third.odb
flow-eco-last: $(FLOW_BUILD)/5_7_last.odb

# Synthesis
# Of design.json only the top and the file list reach synthesis. The stamp
# is written again only when they change, so that a bench setting in the
# same file does not start the flow again from synthesis.
$(FLOW_BUILD)/synth_inputs.txt: FORCE
	mkdir -p $(FLOW_BUILD)
	python3 -c 'import json; d = json.load(open("design.json")); print(d["top"]); print("\n".join(d["files"]))' > $@.new
	cmp -s $@.new $@ && rm $@.new || mv $@.new $@

.PHONY: FORCE
FORCE:

# ORFS does not see a change of settings, so its netlist is cleared first.
$(FLOW_BUILD)/1_synth.v: $(FLOW_BUILD)/synth_inputs.txt $(FLOW_RTL) flow/config.mk flow/synth_booth.tcl
	mkdir -p $(FLOW_BUILD)
	$(ORFS) clean_synth
	$(STAGE_TIMER) $(ORFS) $(CURDIR)/$(ORFS_RESULTS)/1_2_yosys.v
	cp $(ORFS_RESULTS)/1_2_yosys.v $@
	cp $(ORFS_REPORTS)/synth_stat.txt $(FLOW_BUILD)/synth_stat.txt

# Floorplan, power grid and placement
$(FLOW_BUILD)/2_floorplan.odb: $(FLOW_BUILD)/1_synth.v flow/floorplan.tcl flow/libraries.tcl flow/parasitics.tcl flow/config.mk
	$(STAGE_TIMER) $(FLOW_STAGE)=flow/floorplan.tcl RUN_LOG_NAME_STEM=2_floorplan

$(FLOW_BUILD)/3_pdn.odb: $(FLOW_BUILD)/2_floorplan.odb flow/pdn.tcl
	$(STAGE_TIMER) $(FLOW_STAGE)=flow/pdn.tcl RUN_LOG_NAME_STEM=3_pdn

$(FLOW_BUILD)/4_1_global_place.odb: $(FLOW_BUILD)/3_pdn.odb flow/global_place.tcl flow/parasitics.tcl flow/supplies.tcl $(FLOW_SDC)
	$(STAGE_TIMER) $(FLOW_STAGE)=flow/global_place.tcl RUN_LOG_NAME_STEM=4_1_global_place

$(FLOW_BUILD)/4_2_scan.odb: $(FLOW_BUILD)/4_1_global_place.odb flow/scan.tcl
	$(STAGE_TIMER) $(FLOW_STAGE)=flow/scan.tcl RUN_LOG_NAME_STEM=4_2_scan

$(FLOW_BUILD)/4_place.odb: $(FLOW_BUILD)/4_2_scan.odb flow/place.tcl flow/parasitics.tcl flow/supplies.tcl
	$(STAGE_TIMER) $(FLOW_STAGE)=flow/place.tcl RUN_LOG_NAME_STEM=4_2_place

# Clock trees and hold repair
# The tree and the functional repair come first; hold is then repaired in
# bist and scan_capture, where the MBIST paths and the scan shift paths are
# timed, and last at the output link with the fast corner alone, each in a
# session of its own.
$(FLOW_BUILD)/5_0_cts.odb: $(FLOW_BUILD)/4_place.odb flow/cts.tcl flow/eco_procs.tcl flow/clock_cells.tcl flow/spares.tcl flow/supplies.tcl flow/flow_exceptions.sdc $(FLOW_SDC)
	$(STAGE_TIMER) $(FLOW_STAGE)=flow/cts.tcl RUN_LOG_NAME_STEM=5_0_cts

$(FLOW_BUILD)/5_0_bist.odb: $(FLOW_BUILD)/5_0_cts.odb flow/hold.tcl
	$(STAGE_TIMER) $(FLOW_STAGE)=flow/hold.tcl RUN_LOG_NAME_STEM=5_0_hold_bist \
	  HOLD_MODE=bist HOLD_INPUT=$< HOLD_OUTPUT=$@

$(FLOW_BUILD)/5_0_scan.odb: $(FLOW_BUILD)/5_0_bist.odb flow/hold.tcl
	$(STAGE_TIMER) $(FLOW_STAGE)=flow/hold.tcl RUN_LOG_NAME_STEM=5_0_hold_scan_capture \
	  HOLD_MODE=scan_capture HOLD_INPUT=$< HOLD_OUTPUT=$@

$(FLOW_BUILD)/5_1_cts.odb: $(FLOW_BUILD)/5_0_scan.odb flow/port_hold.tcl
	$(STAGE_TIMER) $(FLOW_STAGE)=flow/port_hold.tcl RUN_LOG_NAME_STEM=5_0_port_hold \
	  HOLD_INPUT=$< HOLD_OUTPUT=$@

# Routing
$(FLOW_BUILD)/5_2_grt.odb: $(FLOW_BUILD)/5_1_cts.odb flow/global_route.tcl flow/parasitics.tcl flow/eco_procs.tcl
	mkdir -p $(FLOW_BUILD)/reports
	$(STAGE_TIMER) $(FLOW_STAGE)=flow/global_route.tcl RUN_LOG_NAME_STEM=5_2_grt

$(FLOW_BUILD)/5_3_route.odb: $(FLOW_BUILD)/5_2_grt.odb flow/detail_route.tcl
	$(STAGE_TIMER) $(ORFS) NUM_CORES=$(ROUTE_THREADS) run RUN_SCRIPT=flow/detail_route.tcl RUN_LOG_NAME_STEM=5_3_route

# Slack of the detailed route on the flow's extraction, one corner and one
# mode a session (make flow-route-timing, after the extraction)
ROUTE_TIMING = $(foreach corner,slow fast,$(foreach mode,func scan_capture,$(FLOW_BUILD)/reports/route_$(corner)_$(mode).txt))
flow-route-timing: $(ROUTE_TIMING)

$(FLOW_BUILD)/reports/route_%.txt: $(FLOW_BUILD)/5_3_route.odb $(FLOW_BUILD)/reports/5_3_route_slow.spef flow/route_timing.tcl
	$(ORFS) NUM_CORES=$(TIMING_THREADS) run RUN_SCRIPT=flow/route_timing.tcl RUN_LOG_NAME_STEM=route_timing_$* \
	  TIMING_CORNER=$(word 1,$(subst _, ,$*)) TIMING_MODE=$(subst $(word 1,$(subst _, ,$*))_,,$*) \
	  TIMING_DATABASE=$< TIMING_SPEF=5_3_route > $@.log 2>&1
	grep -A400 "^corner " $@.log > $@

# ECO and final views
# The ECO reads the route's parasitics from a session of its own
# (flow/extract.tcl), since the extraction drops the router's patch wires
# from the database in memory.
$(FLOW_BUILD)/reports/5_3_route_slow.spef: $(FLOW_BUILD)/5_3_route.odb flow/extract.tcl flow/eco_procs.tcl
	$(STAGE_TIMER) $(FLOW_STAGE)=flow/extract.tcl RUN_LOG_NAME_STEM=5_4_extract \
	  EXTRACT_INPUT=$< EXTRACT_NAME=5_3_route

$(FLOW_BUILD)/5_4_eco.odb: $(FLOW_BUILD)/5_3_route.odb $(FLOW_BUILD)/reports/5_3_route_slow.spef flow/eco.tcl flow/eco_procs.tcl flow/eco_edits.tcl flow/parasitics.tcl
	$(STAGE_TIMER) $(ORFS) NUM_CORES=$(ECO_THREADS) run RUN_SCRIPT=flow/eco.tcl RUN_LOG_NAME_STEM=5_4_eco

# The route before the ECOs with its fillers, for the decks (make
# flow-route-final, then make flow-gds GDS_DATABASE=build/flow/5_3_final.odb)
$(FLOW_BUILD)/5_3_final.odb: $(FLOW_BUILD)/5_3_route.odb flow/final.tcl
	$(STAGE_TIMER) $(FLOW_STAGE)=flow/final.tcl RUN_LOG_NAME_STEM=5_3_final FINAL_INPUT=$< FINAL_OUTPUT=$(FLOW_BUILD)/5_3_final

# Second ECO step on the ECO's route (flow/eco_fix.tcl), on the route's
# extraction
$(FLOW_BUILD)/reports/5_4_eco_slow.spef: $(FLOW_BUILD)/5_4_eco.odb flow/extract.tcl flow/eco_procs.tcl
	$(STAGE_TIMER) $(FLOW_STAGE)=flow/extract.tcl RUN_LOG_NAME_STEM=5_5_extract \
	  EXTRACT_INPUT=$< EXTRACT_NAME=5_4_eco

# Scan-mode hold on the ECO's route (flow/eco_hold.tcl), whose buffers the
# second step routes
$(FLOW_BUILD)/5_4_hold.odb: $(FLOW_BUILD)/5_4_eco.odb $(FLOW_BUILD)/reports/5_4_eco_slow.spef flow/eco_hold.tcl flow/eco_procs.tcl flow/eco_edits.tcl flow/parasitics.tcl $(FLOW_SDC)
	$(STAGE_TIMER) $(ORFS) NUM_CORES=$(ECO_FIX_THREADS) run RUN_SCRIPT=flow/eco_hold.tcl RUN_LOG_NAME_STEM=5_5_hold

$(FLOW_BUILD)/5_5_fix.odb: $(FLOW_BUILD)/5_4_hold.odb $(FLOW_BUILD)/reports/5_4_eco_slow.spef flow/eco_fix.tcl flow/eco_procs.tcl flow/eco_edits.tcl flow/parasitics.tcl
	$(STAGE_TIMER) $(ORFS) NUM_CORES=$(ECO_FIX_THREADS) run RUN_SCRIPT=flow/eco_fix.tcl RUN_LOG_NAME_STEM=5_5_fix

# Third ECO step: clock-slew twins at the centre of their loads, diodes,
# sizing on the second step's extraction and markers (flow/eco_third.tcl)
$(FLOW_BUILD)/reports/5_5_fix_slow.spef: $(FLOW_BUILD)/5_5_fix.odb flow/extract.tcl flow/eco_procs.tcl
	$(STAGE_TIMER) $(FLOW_STAGE)=flow/extract.tcl RUN_LOG_NAME_STEM=5_6_extract \
	  EXTRACT_INPUT=$< EXTRACT_NAME=5_5_fix

$(FLOW_BUILD)/5_6_third.odb: $(FLOW_BUILD)/5_5_fix.odb $(FLOW_BUILD)/reports/5_5_fix_slow.spef flow/eco_third.tcl flow/eco_procs.tcl flow/eco_edits.tcl flow/parasitics.tcl
	$(STAGE_TIMER) $(ORFS) NUM_CORES=$(ECO_FIX_THREADS) run RUN_SCRIPT=flow/eco_third.tcl RUN_LOG_NAME_STEM=5_6_third

# Fourth ECO step (flow/eco_last.tcl). An incremental route can write a
# segment of a core_clk trunk net back as a lone point (flow/wire_dots.py),
# so the trunk wires are joined before the step reads them and after its
# route.
WIRE_DOTS = openroad -python -no_splash -exit flow/wire_dots.py
$(FLOW_BUILD)/5_6_joined.odb: $(FLOW_BUILD)/5_6_third.odb flow/wire_dots.py
	$(STAGE_TIMER) $(WIRE_DOTS) repair $< $@ > $(FLOW_BUILD)/reports/5_6_joined.log 2>&1 || { cat $(FLOW_BUILD)/reports/5_6_joined.log; exit 1; }
	grep -v '^lone point' $(FLOW_BUILD)/reports/5_6_joined.log

$(FLOW_BUILD)/reports/5_6_joined_slow.spef: $(FLOW_BUILD)/5_6_joined.odb flow/extract.tcl flow/eco_procs.tcl
	$(STAGE_TIMER) $(FLOW_STAGE)=flow/extract.tcl RUN_LOG_NAME_STEM=5_7_extract \
	  EXTRACT_INPUT=$< EXTRACT_NAME=5_6_joined

$(FLOW_BUILD)/5_7_routed.odb: $(FLOW_BUILD)/5_6_joined.odb $(FLOW_BUILD)/reports/5_6_joined_slow.spef flow/eco_last.tcl flow/eco_procs.tcl flow/eco_edits.tcl flow/parasitics.tcl
	$(STAGE_TIMER) $(ORFS) NUM_CORES=$(ECO_LAST_THREADS) run RUN_SCRIPT=flow/eco_last.tcl RUN_LOG_NAME_STEM=5_7_last

$(FLOW_BUILD)/5_7_last.odb: $(FLOW_BUILD)/5_7_routed.odb flow/wire_dots.py
	$(STAGE_TIMER) $(WIRE_DOTS) repair $< $@ > $(FLOW_BUILD)/reports/5_7_joined.log 2>&1 || { cat $(FLOW_BUILD)/reports/5_7_joined.log; exit 1; }
	grep -v '^lone point' $(FLOW_BUILD)/reports/5_7_joined.log

# The final database comes from the second step and the clock fanout step,
# with its trunk wires joined.
# On the current RTL the third step's sizing crashed OpenROAD twice
# (runs/rtl_faults_run.rst), and the misses left are the RTL's, which sizing
# cannot mend. make flow-eco-third and flow-eco-last still build the last two
# steps, and FINAL_SOURCE=build/flow/5_7_last.odb takes them to the final
# database.
# Clock drivers over the fanout limit after the second step (flow/eco_clock.tcl)
$(FLOW_BUILD)/5_5_clock.odb: $(FLOW_BUILD)/5_5_fix.odb flow/eco_clock.tcl flow/eco_procs.tcl flow/eco_edits.tcl flow/parasitics.tcl
	$(STAGE_TIMER) $(ORFS) NUM_CORES=$(ECO_FIX_THREADS) run RUN_SCRIPT=flow/eco_clock.tcl RUN_LOG_NAME_STEM=5_5_clock

$(FLOW_BUILD)/5_5_joined.odb: $(FLOW_BUILD)/5_5_clock.odb flow/wire_dots.py
	$(STAGE_TIMER) $(WIRE_DOTS) repair $< $@ > $(FLOW_BUILD)/reports/5_5_joined.log 2>&1 || { cat $(FLOW_BUILD)/reports/5_5_joined.log; exit 1; }
	grep -v '^lone point' $(FLOW_BUILD)/reports/5_5_joined.log

FINAL_SOURCE ?= $(FLOW_BUILD)/5_5_joined.odb
$(FLOW_BUILD)/6_final.odb: $(FINAL_SOURCE) flow/final.tcl
	$(STAGE_TIMER) $(FLOW_STAGE)=flow/final.tcl RUN_LOG_NAME_STEM=6_final FINAL_INPUT=$<

# Hand-off views
VIEW_STAGE = $(ORFS) NUM_CORES=$(TIMING_THREADS) run RUN_SCRIPT=flow/views.tcl
VIEW_MODES = func bist scan_shift scan_capture
flow-views: $(FLOW_BUILD)/6_final.odb $(FLOW_BUILD)/6_final.gds flow/views.tcl
	mkdir -p build/views
	$(VIEW_STAGE) RUN_LOG_NAME_STEM=views_slow VIEW_CORNER=slow
	$(VIEW_STAGE) RUN_LOG_NAME_STEM=views_typ VIEW_CORNER=typ
	$(VIEW_STAGE) RUN_LOG_NAME_STEM=views_fast VIEW_CORNER=fast
	$(foreach mode,$(VIEW_MODES),$(VIEW_STAGE) RUN_LOG_NAME_STEM=views_$(mode) VIEW_CORNER=typ VIEW_MODE=$(mode) &&) true
	cp $(FLOW_BUILD)/6_final.gds build/views/mdet_chip.gds

# Slack of the synthesized netlist, register to register with ideal wires
flow-synth-timing: $(FLOW_BUILD)/reports/synth.slack

$(FLOW_BUILD)/reports/synth.slack: $(FLOW_BUILD)/1_synth.v flow/synth_timing.tcl $(FLOW_SDC)
	$(STAGE_TIMER) $(ORFS) NUM_CORES=$(TIMING_THREADS) run RUN_SCRIPT=flow/synth_timing.tcl RUN_LOG_NAME_STEM=synth_timing

# Constraint checks in every mode, with placed slack
# The four modes can run side by side (make -j 4) on two threads each.
TIMING_THREADS ?= 2
TIMING_REPORTS = $(foreach mode,$(TIMING_MODES),$(FLOW_BUILD)/reports/$(mode).slack)
flow-timing: $(TIMING_REPORTS)

$(FLOW_BUILD)/reports/%.slack: $(FLOW_BUILD)/4_place.odb flow/check_timing.tcl $(FLOW_SDC)
	$(STAGE_TIMER) $(ORFS) NUM_CORES=$(TIMING_THREADS) run \
	  RUN_SCRIPT=flow/check_timing.tcl RUN_LOG_NAME_STEM=timing_$* \
	  TIMING_MODE=$* TIMING_DATABASE=$(FLOW_BUILD)/4_place.odb

# The same checks on the globally placed database, for CI
GLOBAL_TIMING_REPORTS = $(foreach mode,$(TIMING_MODES),$(FLOW_BUILD)/reports/global/$(mode).slack)
flow-global-timing: $(GLOBAL_TIMING_REPORTS)

$(FLOW_BUILD)/reports/global/%.slack: $(FLOW_BUILD)/4_1_global_place.odb flow/check_timing.tcl $(FLOW_SDC)
	$(STAGE_TIMER) $(ORFS) NUM_CORES=$(TIMING_THREADS) run \
	  RUN_SCRIPT=flow/check_timing.tcl RUN_LOG_NAME_STEM=timing_global_$* \
	  TIMING_MODE=$* TIMING_DATABASE=$(FLOW_BUILD)/4_1_global_place.odb \
	  TIMING_REPORTS=$(FLOW_BUILD)/reports/global

# Floorplan and scan targets
# CHECK_DATABASE is the full placement by default. CI sets the globally placed
# one, which already holds every macro, pad, blockage and scan flop. As with
# check-layout, the database is not a prerequisite.
CHECK_DATABASE ?= $(FLOW_BUILD)/4_place.odb
check-floorplan:
	$(STAGE_TIMER) env PLACED_DB=$(CHECK_DATABASE) openroad -exit -no_init -threads $(FLOW_THREADS) scripts/check_floorplan.tcl

# A flipped macro must fail the floorplan check, and for the right reason
check-floorplan-case:
	mkdir -p $(FLOW_BUILD)/cases
	PLACED_DB=$(CHECK_DATABASE) openroad -exit -no_init tests/cases/flipped_macro/flip_macro.tcl
	if PLACED_DB=$(FLOW_BUILD)/cases/flipped_macro.odb openroad -exit -no_init scripts/check_floorplan.tcl \
	    > $(FLOW_BUILD)/cases/flipped_macro.log; then \
	  echo "check_floorplan passed a flipped macro"; exit 1; \
	fi
	grep "MISS N1: .*u_bank0_a/u_macro stands MX" $(FLOW_BUILD)/cases/flipped_macro.log

# The third step's route holds two trunk nets that lone points leave open,
# so the guard of the joins must fail on it (outside CI)
WIRE_DOTS_CASE_DATABASE ?= $(FLOW_BUILD)/5_6_third.odb
wire-dots-case:
	mkdir -p $(FLOW_BUILD)/cases
	if $(WIRE_DOTS) check $(WIRE_DOTS_CASE_DATABASE) > $(FLOW_BUILD)/cases/wire_dots.log 2>&1; then \
	  echo "wire_dots.py passed a database with open trunk nets"; exit 1; \
	fi
	grep "open nets at lone points: core_clk_trunk_1_net core_clk_trunk_2_net" $(FLOW_BUILD)/cases/wire_dots.log

# A spare flop that drives a cell must count as a plain flop on the final
# database (make check-floorplan-spare-case, outside CI, which has no spares)
SPARE_CASE_DATABASE ?= $(FLOW_BUILD)/6_final.odb
check-floorplan-spare-case:
	mkdir -p $(FLOW_BUILD)/cases
	PLACED_DB=$(SPARE_CASE_DATABASE) openroad -exit -no_init tests/cases/used_spare_flop/use_spare_flop.tcl \
	  > $(FLOW_BUILD)/cases/used_spare_flop_input.log 2>&1
	if PLACED_DB=$(FLOW_BUILD)/cases/used_spare_flop.odb openroad -exit -no_init scripts/check_floorplan.tcl \
	    > $(FLOW_BUILD)/cases/used_spare_flop.log; then \
	  echo "check_floorplan passed a spare flop that drives a cell"; exit 1; \
	fi
	grep "MISS 1 flops are no scan flops, first spare_" $(FLOW_BUILD)/cases/used_spare_flop.log

# A signal wire above Metal5 on a routed database must fail the floorplan
# check's layer reading, with that miss alone (the wire's path and its two
# points are three shapes) (make check-floorplan-layer-case, outside CI, which
# has no routed database)
LAYER_CASE_DATABASE ?= $(FLOW_BUILD)/6_final.odb
check-floorplan-layer-case:
	mkdir -p $(FLOW_BUILD)/cases
	PLACED_DB=$(LAYER_CASE_DATABASE) openroad -exit -no_init tests/cases/signal_above_metal5/add_top_wire.tcl \
	  > $(FLOW_BUILD)/cases/signal_above_metal5_input.log 2>&1
	if PLACED_DB=$(FLOW_BUILD)/cases/signal_above_metal5.odb openroad -exit -no_init scripts/check_floorplan.tcl \
	    > $(FLOW_BUILD)/cases/signal_above_metal5.log; then \
	  echo "check_floorplan passed a signal wire on TopMetal1"; exit 1; \
	fi
	grep "^MISS 3 signal shapes above Metal5" $(FLOW_BUILD)/cases/signal_above_metal5.log
	grep "^check_floorplan: 1 misses" $(FLOW_BUILD)/cases/signal_above_metal5.log

# A constraint that matches nothing must fail the timing checks
check-timing-case: $(CHECK_DATABASE)
	mkdir -p $(FLOW_BUILD)/cases
	if $(ORFS) NUM_CORES=$(TIMING_THREADS) run RUN_SCRIPT=flow/check_timing.tcl RUN_LOG_NAME_STEM=timing_case \
	    TIMING_MODE=case TIMING_SDC=tests/cases/unmatched_constraint/func.sdc \
	    TIMING_DATABASE=$(CHECK_DATABASE) TIMING_REPORTS=$(FLOW_BUILD)/cases \
	    > $(FLOW_BUILD)/cases/unmatched_constraint.log 2>&1; then \
	  echo "check_timing passed a constraint that matches nothing"; exit 1; \
	fi
	grep "matches nothing: .*test_mod\*/QQ" $(FLOW_BUILD)/cases/unmatched_constraint.log

# Layout picture for the run records
FLOW_IMAGE ?= runs/placement.png
IMAGE_DATABASE ?= $(FLOW_BUILD)/4_place.odb
flow-image: $(IMAGE_DATABASE)
	$(FLOW_STAGE)=flow/image.tcl RUN_LOG_NAME_STEM=image IMAGE_FILE=$(CURDIR)/$(FLOW_IMAGE) \
	  IMAGE_DATABASE=$(IMAGE_DATABASE)

# Floorplan picture with the cells coloured by unit, for the README
# The database is not a prerequisite, as with check-floorplan. The box file is
# only passed from OpenROAD to KLayout and is removed once the picture is made.
UNIT_IMAGE ?= runs/units.png
UNIT_IMAGE_WIDTH ?= 900
UNIT_BOXES = $(basename $(UNIT_IMAGE)).boxes
.PHONY: flow-unit-image
flow-unit-image:
	env IMAGE_DATABASE=$(IMAGE_DATABASE) UNIT_BOXES=$(UNIT_BOXES) openroad -exit -no_init -threads 1 flow/unit_image.tcl
	klayout -zz -r flow/unit_image.py -rd box_file=$(UNIT_BOXES) -rd png_file=$(UNIT_IMAGE) -rd width=$(UNIT_IMAGE_WIDTH)
	rm $(UNIT_BOXES)

# CI: synthesis to global placement, then the checks and the early sign-off
# run on that database. Detailed placement and repair stay with flow-place.
CI_DATABASE = $(FLOW_BUILD)/4_1_global_place.odb
ci-flow: $(CI_DATABASE)
	$(MAKE) -f $(firstword $(MAKEFILE_LIST)) -j 4 CHECK_DATABASE=$(CI_DATABASE) \
	  flow-global-timing check-floorplan check-floorplan-case check-timing-case
	$(STAGE_TIMER) signoff run signoff/mdet_chip.toml --early $(CI_DATABASE) -j $(FLOW_THREADS)

flow-clean:
	rm -rf $(FLOW_BUILD)/orfs $(FLOW_BUILD)/*.odb $(FLOW_BUILD)/1_synth.v $(FLOW_BUILD)/reports $(FLOW_BUILD)/stage_times.txt
