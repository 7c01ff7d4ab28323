# Layout targets that sign-off does not measure

CHECK_LAYOUT_DATABASE ?= $(FLOW_BUILD)/6_final.odb
CHECK_LAYOUT_SPEF ?=
CHECK_BUILD = build/checks
CHECK_THREADS ?= 2
CHECK_OPENROAD = openroad -exit -no_init -threads $(CHECK_THREADS)

# The insertion check needs the kit's Liberty and RC, so it runs through the
# flow's run target, with the flow's work folders moved to build/checks.
CHECK_RUN = $(ORFS) NUM_CORES=$(CHECK_THREADS) WORK_HOME=$(CURDIR)/$(CHECK_BUILD)/orfs run

.PHONY: check-layout check-layout-case

# Decap, spare cells, utilization and core_clk insertion
# Both scripts run even where the first one misses, so that every figure is
# printed. The database is not a prerequisite: make would rebuild the flow
# from an older stage whose inputs look newer, and a missing database fails
# the check.
check-layout:
	mkdir -p $(CHECK_BUILD)
	set -o pipefail; status=0; \
	CHECK_LAYOUT_DATABASE=$(CHECK_LAYOUT_DATABASE) $(CHECK_OPENROAD) scripts/check_layout.tcl \
	  | tee $(CHECK_BUILD)/check_layout.log || status=1; \
	$(CHECK_RUN) RUN_SCRIPT=scripts/check_insertion.tcl RUN_LOG_NAME_STEM=check_insertion \
	  CHECK_LAYOUT_DATABASE=$(CHECK_LAYOUT_DATABASE) CHECK_LAYOUT_SPEF=$(CHECK_LAYOUT_SPEF) \
	  | tee $(CHECK_BUILD)/check_insertion.log || status=1; \
	exit $$status

# Bad layouts: no spare groups, no decap, an oversized core and no core_clk tree
# Each case's script writes its layout, and the check must fail on it with the
# line given.
CASE_BUILD = $(CHECK_BUILD)/cases

define layout_case
	CHECK_LAYOUT_DATABASE=$(CHECK_LAYOUT_DATABASE) CASE_DATABASE=$(CASE_BUILD)/$(1).odb \
	  $(CHECK_OPENROAD) tests/cases/$(1)/$(1).tcl > $(CASE_BUILD)/$(1)_input.log 2>&1
	if CHECK_LAYOUT_DATABASE=$(CASE_BUILD)/$(1).odb $(2) > $(CASE_BUILD)/$(1).log 2>&1; then \
	  echo "the check passed the bad layout $(1)"; exit 1; \
	fi
	grep "$(3)" $(CASE_BUILD)/$(1).log
endef

check-layout-case:
	mkdir -p $(CASE_BUILD)
	$(call layout_case,spares_removed,$(CHECK_OPENROAD) scripts/check_layout.tcl,MISS spare cells: 0 )
	$(call layout_case,decap_removed,$(CHECK_OPENROAD) scripts/check_layout.tcl,MISS decap share 0.0%)
	$(call layout_case,core_oversized,$(CHECK_OPENROAD) scripts/check_layout.tcl,MISS utilization)
	$(call layout_case,no_clock_tree,$(CHECK_RUN) RUN_SCRIPT=scripts/check_insertion.tcl RUN_LOG_NAME_STEM=no_clock_tree \
	  CHECK_LAYOUT_DATABASE=$(CASE_BUILD)/no_clock_tree.odb,MISS core_clk insertion: .*no clock tree)
