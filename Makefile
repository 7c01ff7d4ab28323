# Hayle-MDET top-level targets

SHELL := /bin/bash
CONFIG := signoff/mdet_chip.toml
JOBS ?= 8
export TMPDIR := /tmp

include flow/flow.mk
include flow/test.mk
include flow/checks.mk
include flow/gds.mk

.PHONY: test function cases model-check unit mutant-equiv signoff views

# CI: the function checks and the flow through global placement run side by side
test:
	$(MAKE) -j2 function ci-flow

function:
	signoff run $(CONFIG) --only lock,design,bench,mutants,coverage --out build/signoff/function -j $(JOBS)

# Reference model
cases:
	python3 model/make_cases.py

model-check:
	python3 model/test_model.py

# Unit benches of the RTL
unit:
	bash tests/unit/run.sh
	bash tests/unit/run_control.sh
	bash tests/unit/run_core.sh
	bash tests/unit/detector.sh

# Equivalence of the surviving mutants against the design
mutant-equiv:
	bash tests/formal/mutant_equiv.sh build/formal

# Hand-off views of the final database (build/views)
views: flow-views

# Every result from a clean checkout: layout to GDS, hand-off views, sign-off
# and our own checks. It takes hours and runs outside CI. Sign-off and each
# check run even where an earlier one fails, and make fails at the end. The
# checks that need no sign-off result run beside it, one after the other, with
# their output in build/own_checks.log. check-layout reads sign-off's SPEF.
OWN_CHECKS_LOG = build/own_checks.log
SIGNOFF_FLAGS ?=
signoff: flow-final flow-gds flow-views
	status=0; \
	( checks=0; \
	  $(MAKE) scan-sim SCAN_DATABASE=build/flow/6_final.odb || checks=1; \
	  $(MAKE) bist-sim BIST_DATABASE=build/flow/6_final.odb || checks=1; \
	  $(MAKE) reset-check RESET_NETLIST=build/scan/netlists/6_final.v || checks=1; \
	  $(MAKE) idle-power || checks=1; \
	  $(MAKE) check-floorplan CHECK_DATABASE=$(FLOW_BUILD)/6_final.odb FLOW_THREADS=2 || checks=1; \
	  exit $$checks ) > $(OWN_CHECKS_LOG) 2>&1 & \
	own_checks=$$!; \
	signoff run $(CONFIG) --out build/signoff/mdet_chip -j $(JOBS) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) check-layout CHECK_LAYOUT_SPEF=build/signoff/mdet_chip/parasitics/slow_1p08V_125C.spef || status=1; \
	wait $$own_checks || status=1; \
	cat $(OWN_CHECKS_LOG); \
	exit $$status
