.PHONY: own-checks check-flat check-clocks check-clock-slew check-gray check-cells \
        own-checks-placed own-checks-selftest

# own timing-side checks on the sign-off runs' folders and the final databases
check-flat:
	scripts/check_flat_timing.py

check-clocks:
	scripts/check_clock_tree.py

check-clock-slew:
	scripts/check_clock_slew.py

check-gray:
	scripts/check_gray_bus.py

check-cells:
	scripts/check_cell_mix.py

# every check runs, and the target fails at the end if any did
own-checks:
	status=0; \
	scripts/check_flat_timing.py || status=1; \
	scripts/check_clock_tree.py || status=1; \
	scripts/check_clock_slew.py || status=1; \
	scripts/check_gray_bus.py || status=1; \
	scripts/check_cell_mix.py || status=1; \
	exit $$status

# before routing: netlists and estimated parasitics from the flow's databases,
# reported as development results
OWN_LANE_STAGE ?= 4_place
OWN_TOP_STAGE ?= 4_place
own_placed := build/checks/own/placed

own-checks-placed:
	LANE_STAGE=$(OWN_LANE_STAGE) TOP_STAGE=$(OWN_TOP_STAGE) scripts/placed_inputs.sh $(own_placed)
	status=0; \
	scripts/check_flat_timing.py --lane $(own_placed)/rxc_lane --top $(own_placed)/rxc_top || status=1; \
	scripts/check_clock_tree.py --lane $(own_placed)/rxc_lane --top $(own_placed)/rxc_top || status=1; \
	scripts/check_clock_slew.py --corner slow --corner fast --lane $(own_placed)/rxc_lane --top $(own_placed)/rxc_top || status=1; \
	scripts/check_gray_bus.py --lane $(own_placed)/rxc_lane || status=1; \
	scripts/check_cell_mix.py --lane build/flow/rxc_lane/$(OWN_LANE_STAGE).odb \
	  --top build/flow/rxc_top/$(OWN_TOP_STAGE).odb || status=1; \
	exit $$status

own-checks-selftest:
	scripts/own_checks_selftest.py
