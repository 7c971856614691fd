SHELL := /bin/bash
PYTHON ?= python3
SIGNOFF ?= signoff
SIGNOFF_CORES ?= 8

.PHONY: help ci model-test cases cases-check bench-lane bench-top mutants \
        early-lane early-top check-floorplan check-selftest xcheck signoff views

help:
	@echo "make ci         what CI runs on every landing"
	@echo "make signoff    every level from a clean checkout to GDS, then the sign-off"
	@echo "make lane-place / top-place / lane-abstract  flow stages"

-include flow/rxc_lane/rxc_lane.mk
-include flow/rxc_top/rxc_top.mk

# reference model and test cases
model-test:
	$(PYTHON) -m unittest discover -s tests/model

cases:
	$(PYTHON) scripts/gen_cases.py --out tests/cases

cases-check:
	rm -rf build/cases-check
	$(PYTHON) scripts/gen_cases.py --out build/cases-check
	diff -r -x "*.rst" -x bad_floorplan tests/cases build/cases-check

# function
bench-lane:
	$(SIGNOFF) run signoff/rxc_lane.toml -j $(SIGNOFF_CORES) --only lock,design,bench --out build/signoff/bench-lane

bench-top:
	$(SIGNOFF) run signoff/rxc_top.toml -j $(SIGNOFF_CORES) --only lock,design,bench --out build/signoff/bench-top

mutants:
	$(SIGNOFF) run signoff/rxc_top.toml -j $(SIGNOFF_CORES) --only mutants --out build/signoff/mutants-top

# own checks
xcheck:
	scripts/reset_xcheck.sh

ci: model-test cases-check bench-top bench-lane xcheck
