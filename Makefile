SHELL := /bin/bash
PYTHON ?= python3
SIGNOFF ?= signoff

.PHONY: help ci ci-function ci-flow model-test cases cases-check bench-lane bench-top \
        early-lane early-top check-lane check-selftest xcheck

help:
	@echo "make ci            what CI runs on every landing"
	@echo "make lane-place    partition through placement (lane-synth, lane-floorplan, lane-pdn first)"
	@echo "make lane-abstract partition LEF and timing views from its routed database"
	@echo "make lane-views    copy the partition's views just built over the committed ones in views/rxc_lane (lane-views-check compares them)"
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
	diff -r -x "*.rst" -x bad_floorplan -x eco_flat tests/cases build/cases-check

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
	flow/common/run_when_changed_selftest.sh
	$(PYTHON) flow/rxc_top/eco_flat_selftest.py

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
# The sign-off runs of make signoff resume by digest (run_when_changed.sh on
# the run's report.json), so that a make signoff stopped at a later step,
# which takes longer than a working day, goes on without running them again.
# A run whose verdict does not count, whose parasitics and netlist an ECO
# round reads ($(1): sign-off configuration, $(2): output folder, $(3): the
# layout files that it reads, $(4): more checks), runs the slack and clocks
# checks only, which extract the parasitics of every corner; the rounds read
# only those and, in the flat-timing round, the netlist, which the run
# exports for its parasitics check alone (the slack and clocks checks read
# the database), so that round's run adds that check.
# It runs again only when that layout or the sign-off configuration changed.
# A run that fails still feeds the round if it wrote the parasitics of the
# slow corner.
signoff_feed = flow/common/run_when_changed.sh $(2)/report.json \
  "$(SIGNOFF) run signoff/$(1).toml -j $(SIGNOFF_JOBS) --only slack$(comma)clocks$(4) --out $(2) > $(2).log 2>&1 \
   || test -f $(2)/parasitics/SS.spef" \
  $(3) signoff/$(1).toml signoff/$(1).limits.toml || true
# the build files that the levels' sign-off configurations name
lane_layout := $(addprefix build/flow/rxc_lane/,1_synth.v 6_final.odb 6_final.gds)
top_layout := $(addprefix build/flow/rxc_top/,1_synth.v 6_final.odb 6_final.gds) build/flow/rxc_lane/6_final.gds \
  $(addprefix views/rxc_lane/,rxc_lane.lef rxc_lane_slow.lib rxc_lane_fast.lib rxc_lane_typical.lib)
# A counted run runs again when its level's layout, the committed sources or
# any uncommitted change (signoff_source, written at the start of make
# signoff), or the sign-off command's version changed; its verdict is the
# last line of its log, so a resumed make signoff still reports a failed run
# as failed.
signoff_source := build/signoff/source.txt
signoff_counted = flow/common/run_when_changed.sh $(2)/report.json \
  "$(SIGNOFF) run signoff/$(1).toml -j $(SIGNOFF_JOBS) --out $(2) > $(2).log 2>&1 || test -f $(2)/report.json" \
  $(3) signoff/$(1).toml signoff/$(1).limits.toml $(signoff_source) \
  && tail -n 1 $(2).log && tail -n 1 $(2).log | grep -q '^SIGNOFF PASS'

.PHONY: signoff
signoff:
	@mkdir -p build/signoff && rm -f $(signoff_status)
	@{ $(SIGNOFF) --version; git rev-parse HEAD^{tree}; git status --porcelain; git diff HEAD; } > $(signoff_source).new \
	  && mv $(signoff_source).new $(signoff_source)
	@# The partition runs beside the top, which reads its committed views (views/rxc_lane): to GDS and
	@# views, the ECO round on the parasitics of a first sign-off run of the slack and clocks checks (whose
	@# verdict does not count) and its views, the check that those views equal the committed ones, and its
	@# counted run. Its steps' lines go to build/signoff/rxc_lane_chain.log; the top's final stage waits
	@# for its GDS (rxc_lane_views.rc), and the top's sign-off runs for its counted run (rxc_lane.rc).
	@rm -f build/signoff/rxc_lane.rc build/signoff/rxc_lane_views.rc
	@( $(call signoff_step,$(MAKE) lane-abstract,partition to GDS and views); \
	   $(call signoff_feed,rxc_lane,build/signoff/rxc_lane_before_eco,$(lane_layout)); \
	   $(call signoff_step,$(MAKE) lane-eco ECO_MODE=func LANE_ECO_PARASITICS=build/signoff/rxc_lane_before_eco/parasitics \
	     && $(MAKE) lane-abstract LANE_ROUTED=5_eco,partition ECO round and its views); \
	   $(call signoff_step,$(MAKE) lane-views-check,partition views equal the committed ones); \
	   touch build/signoff/rxc_lane_views.rc; \
	   { $(call signoff_counted,rxc_lane,build/signoff/rxc_lane,$(lane_layout)); } > build/signoff/rxc_lane.step.log 2>&1; \
	   echo $$? > build/signoff/rxc_lane.rc ) > build/signoff/rxc_lane_chain.log 2>&1 &
	@# The top's global route stage stops before detailed routing when func setup is more than 30 ps short
	@# (flow/rxc_top/grt.tcl), unless ROUTE_ANYWAY is set. Its repair leaves -93.5 ps into the partitions'
	@# mx_a pins (run top-route-11's global route; a clean rebuild of commit c3f4656 gave the same report and
	@# stopped there), which the ECO rounds below close on sign-off's parasitics, so the sign-off chain routes on.
	@$(call signoff_step,ROUTE_ANYWAY=1 $(MAKE) top-route,top to detailed route)
	@while [ ! -f build/signoff/rxc_lane_views.rc ]; do sleep 60; done; cat build/signoff/rxc_lane_chain.log
	@$(call signoff_step,ROUTE_ANYWAY=1 $(MAKE) top-gds,top final stage and GDS)
	@while [ ! -f build/signoff/rxc_lane.rc ]; do sleep 60; done; cat build/signoff/rxc_lane.step.log; \
	  $(call signoff_step,test "$$(cat build/signoff/rxc_lane.rc)" = 0,signoff run rxc_lane)
	@# the top's ECO round reads the parasitics of a first run of the slack and clocks checks of its own
	@$(call signoff_feed,rxc_top,build/signoff/rxc_top_before_eco,$(top_layout))
	@$(call signoff_step,$(MAKE) top-gds TOP_ROUTED=5_eco TOP_ECO_PARASITICS=build/signoff/rxc_top_before_eco/parasitics,top ECO round and its GDS)
	@# the threshold-voltage ECO round reads the parasitics of the ECO round's layout from a run of the slack and clocks checks
	@$(call signoff_feed,rxc_top,build/signoff/rxc_top_after_eco,$(top_layout))
	@$(call signoff_step,$(MAKE) top-gds TOP_ROUTED=5_eco_vt TOP_ECO_PARASITICS=build/signoff/rxc_top_before_eco/parasitics TOP_VT_PARASITICS=build/signoff/rxc_top_after_eco/parasitics,top threshold-voltage ECO round and its GDS)
	@# the flat-timing ECO round reads the netlist and parasitics of the threshold-voltage round's layout from a run of the slack, clocks and parasitics checks
	@$(call signoff_feed,rxc_top,build/signoff/rxc_top_after_vt,$(top_layout),$(comma)parasitics)
	@$(call signoff_step,$(MAKE) top-gds TOP_ROUTED=5_eco_flat TOP_ECO_PARASITICS=build/signoff/rxc_top_before_eco/parasitics TOP_VT_PARASITICS=build/signoff/rxc_top_after_eco/parasitics TOP_FLAT_SIGNOFF=build/signoff/rxc_top_after_vt,top flat-timing ECO round and its GDS)
	@# the second threshold-voltage round reads the netlist and parasitics of the flat-timing round's layout from a run of the slack, clocks and parasitics checks
	@$(call signoff_feed,rxc_top,build/signoff/rxc_top_after_flat,$(top_layout),$(comma)parasitics)
	@$(call signoff_step,$(MAKE) top-gds TOP_ROUTED=5_eco_flat_vt TOP_ECO_PARASITICS=build/signoff/rxc_top_before_eco/parasitics TOP_VT_PARASITICS=build/signoff/rxc_top_after_eco/parasitics TOP_FLAT_SIGNOFF=build/signoff/rxc_top_after_vt TOP_FLAT_VT_SIGNOFF=build/signoff/rxc_top_after_flat,top second threshold-voltage round and its GDS)
	@$(call signoff_step,$(call signoff_counted,rxc_top,build/signoff/rxc_top,$(top_layout)),signoff run rxc_top)
	@$(call signoff_step,$(MAKE) own-checks,flat timing clock trees clock slew Gray buses cell mix)
	@$(call signoff_step,$(MAKE) scan-shift,scan shift through every chain)
	@$(call signoff_step,$(MAKE) xcheck,four-state reset simulation)
	@echo "make signoff:"; cat $(signoff_status)
	@! grep -q '^FAIL' $(signoff_status)
