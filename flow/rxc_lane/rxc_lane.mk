lane_build := build/flow/rxc_lane
lane_orfs_results := $(lane_build)/orfs/results/asap7/rxc_lane/base
lane_orfs := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/rxc_lane/config.mk \
  WORK_HOME=$(CURDIR)/$(lane_build)/orfs \
  NUM_CORES=8 \
  DONT_USE_CELLS='*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* *_ASAP7_75t_SL'
lane_openroad := QT_QPA_PLATFORM=offscreen openroad -exit -no_splash -threads 8
lane_common := $(sort $(wildcard flow/common/*.tcl))
lane_sdc := flow/rxc_lane/func.sdc flow/rxc_lane/shift.sdc

# one openroad stage, with its log and picture beside its database
lane_stage = flow/common/run_when_changed.sh $(lane_build)/$(2).odb \
  "LANE_BUILD=$(lane_build) $(lane_openroad) -log $(lane_build)/$(2).log flow/rxc_lane/$(1).tcl \
   && PICTURE_ODB=$(lane_build)/$(2).odb PICTURE_PNG=$(CURDIR)/$(lane_build)/$(2).png \
      $(lane_openroad) -gui flow/common/picture.tcl > /dev/null" \
  $(lane_build)/$(3).odb flow/rxc_lane/$(1).tcl $(lane_common) $(lane_sdc)

.PHONY: lane-synth lane-floorplan lane-pdn lane-place lane-abstract

lane-synth:
	@mkdir -p $(lane_build)
	@rtl="$$($(lane_orfs) print-VERILOG_FILES | sed -n 's/^VERILOG_FILES: //p')"; \
	flow/common/run_when_changed.sh $(lane_build)/1_synth.odb \
	  "$(lane_orfs) clean_synth synth \
	   && cp $(lane_orfs_results)/1_synth.odb $(lane_build)/ \
	   && cp $(lane_orfs_results)/1_2_yosys.v $(lane_build)/1_synth.v \
	   && CANONICAL_RTLIL=$(lane_orfs_results)/1_1_yosys_canonicalize.rtlil \
	      UNIT_REPORT=$(lane_build)/unit_stat.txt \
	      yosys -q -l $(lane_build)/unit_cells.log -c flow/rxc_lane/unit_cells.tcl \
	   && flow/common/synth_cells.py $(lane_build)/orfs/reports/asap7/rxc_lane/base/synth_stat.txt \
	      $(lane_build)/unit_stat.txt > $(lane_build)/synth_cells.txt" \
	  $$rtl flow/rxc_lane/config.mk flow/rxc_lane/unit_cells.tcl flow/common/views.tcl flow/common/synth_cells.py

lane-floorplan: lane-synth
	@$(call lane_stage,floorplan,2_floorplan,1_synth)

lane-pdn: lane-floorplan
	@$(call lane_stage,pdn,3_pdn,2_floorplan)

lane-place: lane-pdn
	@$(call lane_stage,place,4_place,3_pdn)

lane-abstract: lane-place
	@flow/common/run_when_changed.sh $(lane_build)/rxc_lane.lef \
	  "for corner in fast typical slow; do \
	     VIEW_CORNER=\$$corner LANE_BUILD=$(lane_build) \
	     $(lane_openroad) -log $(lane_build)/abstract_\$$corner.log flow/rxc_lane/abstract.tcl || exit 1; \
	   done" \
	  $(lane_build)/4_place.odb flow/rxc_lane/abstract.tcl flow/rxc_lane/abstract_lef.tcl \
	  $(lane_common) $(lane_sdc)
