top_build := build/flow/rxc_top
top_threads := 4
top_orfs_results := $(top_build)/orfs/results/asap7/rxc_top/base

# the lane flow's abstract once it exists, the stand-in until then
top_lane_abstract := $(if $(wildcard build/flow/rxc_lane/rxc_lane.lef),build/flow/rxc_lane,$(top_build)/standin)
top_lane_views := $(addprefix $(top_lane_abstract)/,rxc_lane.lef rxc_lane_slow.lib rxc_lane_fast.lib)

top_orfs := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/rxc_top/config.mk \
  WORK_HOME=$(CURDIR)/$(top_build)/orfs \
  LANE_ABSTRACT=$(CURDIR)/$(top_lane_abstract) \
  NUM_CORES=$(top_threads) \
  DONT_USE_CELLS='*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*'
top_openroad := QT_QPA_PLATFORM=offscreen openroad -exit -no_splash -threads $(top_threads)
top_common := $(sort $(wildcard flow/common/*.tcl)) flow/rxc_top/load.tcl
# the stages read the func constraints only
top_sdc := flow/rxc_top/func.sdc

# one openroad stage, its log, report and picture beside its database
top_stage = flow/common/run_when_changed.sh $(top_build)/$(2).odb \
  "TOP_BUILD=$(top_build) LANE_ABSTRACT=$(top_lane_abstract) \
   $(top_openroad) -log $(top_build)/$(2).log flow/rxc_top/$(1).tcl \
   && PICTURE_ODB=$(top_build)/$(2).odb PICTURE_PNG=$(CURDIR)/$(top_build)/$(2).png \
   QT_QPA_PLATFORM=offscreen openroad -gui -exit -no_splash flow/rxc_top/picture.tcl > /dev/null" \
  $(top_build)/$(3).odb flow/rxc_top/$(1).tcl $(top_common) $(top_sdc) $(top_lane_views)

.PHONY: top-standin top-synth top-floorplan top-pdn top-place

top-standin:
	@flow/common/run_when_changed.sh $(top_build)/standin/rxc_lane.lef \
	  "python3 flow/rxc_top/lane_standin.py --manual doc/interface.rst --out $(top_build)/standin" \
	  flow/rxc_top/lane_standin.py doc/interface.rst

top-synth: $(if $(findstring standin,$(top_lane_abstract)),top-standin)
	@mkdir -p $(top_build)
	@rtl="$$($(top_orfs) print-VERILOG_FILES | sed -n 's/^VERILOG_FILES: //p')"; \
	flow/common/run_when_changed.sh $(top_build)/1_synth.odb \
	  "$(top_orfs) clean_synth synth \
	   && cp $(top_orfs_results)/1_synth.odb $(top_build)/ \
	   && cp $(top_orfs_results)/1_2_yosys.v $(top_build)/1_synth.v \
	   && CANONICAL_RTLIL=$(top_orfs_results)/1_1_yosys_canonicalize.rtlil \
	      LANE_ABSTRACT=$(top_lane_abstract) UNIT_REPORT=$(top_build)/unit_stat.txt \
	      yosys -q -l $(top_build)/unit_cells.log -c flow/rxc_top/unit_cells.tcl \
	   && flow/common/synth_cells.py $(top_build)/orfs/reports/asap7/rxc_top/base/synth_stat.txt \
	      $(top_build)/unit_stat.txt | sed 's/^\(  (own logic) *\)rxc_lane/\1rxc_top /' \
	      > $(top_build)/synth_cells.txt" \
	  $$rtl flow/rxc_top/config.mk $(top_sdc) flow/rxc_top/unit_cells.tcl flow/common/views.tcl flow/common/synth_cells.py \
	  $(top_lane_views)

top-floorplan: top-synth
	@$(call top_stage,floorplan,2_floorplan,1_synth)

top-pdn: top-floorplan
	@$(call top_stage,pdn,3_pdn,2_floorplan)

top-place: top-pdn
	@$(call top_stage,place,4_place,3_pdn)
