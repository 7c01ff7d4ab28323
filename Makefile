# Hayle-MDET top-level targets

SHELL := /bin/bash
CONFIG := signoff/mdet_chip.toml
JOBS ?= 8
export TMPDIR := /tmp

-include flow/flow.mk

.PHONY: test function early floorplan-check cases model-check signoff

# CI: function checks, the flow through global placement, early sign-off and the floorplan check
test: function ci-flow early floorplan-check

function:
	signoff run $(CONFIG) --only lock,design,bench,mutants --out build/signoff/function -j $(JOBS)

# Reference model
cases:
	python3 model/make_cases.py

model-check:
	python3 model/test_model.py
