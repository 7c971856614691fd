SHELL := /bin/bash
PYTHON ?= python3
SIGNOFF ?= signoff

.PHONY: help ci ci-function ci-flow model-test cases cases-check bench-lane bench-top \
        early-lane early-top check-lane check-selftest xcheck

help:
	@echo "make ci            what CI runs on every landing"
	@echo "make lane-place    partition through placement (lane-synth, lane-floorplan, lane-pdn first)"
	@echo "make lane-abstract partition LEF and timing views from its routed database"
	@echo "make top-place     top through placement, on the partition's abstract"
	@echo "make top-grt       top through its clock tree and global route with repair"
	@echo "make top-gds       top through shift hold repair, detailed route, final stage and GDS (TOP_ROUTED=5_eco: with the ECO round; 5_eco_vt: and the threshold-voltage round)"
	@echo "make signoff       both levels to GDS, signoff run at each, then the own checks"
	@echo "make cases         write the bench cases again from the reference model"

-include flow/rxc_lane/rxc_lane.mk
-include flow/rxc_top/rxc_top.mk
-include scripts/checks.mk
-include scripts/scan.mk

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
	$(SIGNOFF) run signoff/rxc_lane.toml -j 4 --only lock,design,bench,mutants,coverage --out build/signoff/bench-lane

bench-top:
	$(SIGNOFF) run signoff/rxc_top.toml -j 4 --only lock,design,bench,mutants,coverage --out build/signoff/bench-top

# own checks
xcheck:
	scripts/reset_xcheck.sh
	scripts/reset_xcheck_selftest.sh

check-selftest:
	scripts/check_floorplan_selftest.sh

check-lane: lane-place
	scripts/check_floorplan.py rxc_lane build/flow/rxc_lane/4_place.odb

# constraints and taps before routing
early-lane: lane-place
	$(SIGNOFF) run signoff/rxc_lane.toml -j 4 --early build/flow/rxc_lane/4_place.odb --out build/signoff/early-lane

early-top:
	$(SIGNOFF) run signoff/rxc_top.toml -j 4 --early build/flow/rxc_top/1_synth.v --out build/signoff/early-top

# the top reads the lane's abstract once it exists, so it runs in a make of its own
ci-flow:
	$(MAKE) lane-abstract-placed
	$(MAKE) check-lane early-lane
	$(MAKE) top-synth
	$(MAKE) early-top

ci-function: model-test cases-check bench-top bench-lane xcheck check-selftest

ci:
	$(MAKE) -j2 --output-sync=target ci-function ci-flow

# whole sign-off
# Every step runs even when an earlier one fails, so that one pass shows all
# the misses; the target fails at the end if any step did.
SIGNOFF_JOBS ?= 8
comma := ,
signoff_status := build/signoff/status.txt
signoff_step = if $(1); then echo "pass  $(2)" >> $(signoff_status); else echo "FAIL  $(2)" >> $(signoff_status); fi
# A run of the top whose verdict does not count and whose parasitics and netlist an ECO round reads
# ($(1): output folder, $(2): options). It runs again only when the top's final layout, the partition's
# abstract or the sign-off configuration changed, so that a make signoff stopped later resumes without
# it; a run that fails still feeds the round if it wrote its report.
signoff_top_feed = flow/common/run_when_changed.sh $(1)/report.json \
  "$(SIGNOFF) run signoff/rxc_top.toml -j $(SIGNOFF_JOBS) $(2) --out $(1) > $(1).log 2>&1 || test -f $(1)/report.json" \
  build/flow/rxc_top/6_final.odb build/flow/rxc_top/6_final.gds build/flow/rxc_lane/rxc_lane.lef \
  signoff/rxc_top.toml signoff/rxc_top.limits.toml || true

.PHONY: signoff
signoff:
	@mkdir -p build/signoff && rm -f $(signoff_status)
	@$(call signoff_step,$(MAKE) lane-abstract,partition to GDS and views)
	@# the ECO round reads the parasitics of a first sign-off run, whose verdict does not count
	@$(SIGNOFF) run signoff/rxc_lane.toml -j $(SIGNOFF_JOBS) --out build/signoff/rxc_lane > build/signoff/rxc_lane_before_eco.log 2>&1 || true
	@$(call signoff_step,$(MAKE) lane-eco ECO_MODE=func && $(MAKE) lane-abstract LANE_ROUTED=5_eco,partition ECO round and its views)
	@$(call signoff_step,$(SIGNOFF) run signoff/rxc_lane.toml -j $(SIGNOFF_JOBS) --out build/signoff/rxc_lane,signoff run rxc_lane)
	@# The top's global route stage stops before detailed routing when func setup is more than 30 ps short
	@# (flow/rxc_top/grt.tcl), unless ROUTE_ANYWAY is set. Its repair leaves -93.5 ps into the partitions'
	@# mx_a pins (run top-route-11's global route; a clean rebuild of commit c3f4656 gave the same report and
	@# stopped there), which the ECO rounds below close on sign-off's parasitics, so the sign-off chain routes on.
	@$(call signoff_step,ROUTE_ANYWAY=1 $(MAKE) top-gds,top to GDS)
	@# the top's ECO round reads the parasitics of a first sign-off run of its own, whose verdict does not count
	@$(call signoff_top_feed,build/signoff/rxc_top_before_eco,)
	@$(call signoff_step,$(MAKE) top-gds TOP_ROUTED=5_eco TOP_ECO_PARASITICS=build/signoff/rxc_top_before_eco/parasitics,top ECO round and its GDS)
	@# the threshold-voltage ECO round reads the parasitics of the ECO round's layout from a run of the slack and clocks checks
	@$(call signoff_top_feed,build/signoff/rxc_top_after_eco,--only slack$(comma)clocks)
	@$(call signoff_step,$(MAKE) top-gds TOP_ROUTED=5_eco_vt TOP_ECO_PARASITICS=build/signoff/rxc_top_before_eco/parasitics TOP_VT_PARASITICS=build/signoff/rxc_top_after_eco/parasitics,top threshold-voltage ECO round and its GDS)
	@# the flat-timing ECO round reads the netlist and parasitics of the threshold-voltage round's layout from a run of the slack and clocks checks
	@$(call signoff_top_feed,build/signoff/rxc_top_after_vt,--only slack$(comma)clocks)
	@$(call signoff_step,$(MAKE) top-gds TOP_ROUTED=5_eco_flat TOP_ECO_PARASITICS=build/signoff/rxc_top_before_eco/parasitics TOP_VT_PARASITICS=build/signoff/rxc_top_after_eco/parasitics TOP_FLAT_SIGNOFF=build/signoff/rxc_top_after_vt,top flat-timing ECO round and its GDS)
	@$(call signoff_step,$(SIGNOFF) run signoff/rxc_top.toml -j $(SIGNOFF_JOBS) --out build/signoff/rxc_top,signoff run rxc_top)
	@$(call signoff_step,$(MAKE) own-checks,flat timing clock tree Gray buses cell mix)
	@$(call signoff_step,$(MAKE) scan-shift,scan shift through every chain)
	@$(call signoff_step,$(MAKE) xcheck,four-state reset simulation)
	@echo "make signoff:"; cat $(signoff_status)
	@! grep -q '^FAIL' $(signoff_status)
