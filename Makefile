# Hayle-MDET top-level targets

SHELL := /bin/bash
CONFIG := signoff/mdet_chip.toml
JOBS ?= 8
export TMPDIR := /tmp

include flow/flow.mk
include flow/test.mk
include flow/checks.mk

.PHONY: test function cases model-check unit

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
