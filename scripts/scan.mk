# scan shift simulation
# SCAN_STAGE=4_place runs on netlists written from the placed databases
SCAN_STAGE ?= 6_final
scan_lane_db := build/flow/rxc_lane/$(SCAN_STAGE).odb
scan_top_db := build/flow/rxc_top/$(SCAN_STAGE).odb

ifeq ($(SCAN_STAGE),6_final)
scan_lane_netlist := build/flow/rxc_lane/6_final.v
scan_top_netlist := build/flow/rxc_top/6_final.v
else
scan_lane_netlist := build/checks/scan/rxc_lane_$(SCAN_STAGE).v
scan_top_netlist := build/checks/scan/rxc_top_$(SCAN_STAGE).v

build/checks/scan/%_$(SCAN_STAGE).v: build/flow/%/$(SCAN_STAGE).odb
	@mkdir -p $(@D)
	SCAN_DB=$< SCAN_NETLIST=$@ openroad -exit -no_splash -threads 1 scripts/scan_netlist.tcl > $@.log 2>&1
endif

.PHONY: scan-shift scan-shift-selftest

# one level after the other, as each build takes two threads
scan-shift: $(if $(filter 6_final,$(SCAN_STAGE)),,$(scan_lane_netlist) $(scan_top_netlist))
	status=0; \
	scripts/scan_shift.py rxc_lane --netlist $(scan_lane_netlist) --db $(scan_lane_db) || status=1; \
	scripts/scan_shift.py rxc_top --netlist $(scan_top_netlist) --db $(scan_top_db) \
	  --lane-netlist $(scan_lane_netlist) --lane-db $(scan_lane_db) || status=1; \
	exit $$status

scan-shift-selftest:
	scripts/scan_shift_selftest.sh
