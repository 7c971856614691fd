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

.PHONY: lane-synth lane-floorplan lane-pdn lane-place lane-cts lane-cts-views lane-grt lane-route \
        lane-final lane-abstract lane-abstract-placed lane-eco lane-route-picture lane-gds-check-selftest \
        lane-views lane-views-check

# MAKEFLAGS is emptied, so that the flow's make runs one job at a time: its rule for 1_2_yosys.v and
# 1_2_yosys.sdc names two targets that are not grouped, and under make ci's -j2 both ran synthesis at
# once, one reading the other's half-written mem.json (a CI failure in the top's synthesis)
lane-synth:
	@mkdir -p $(lane_build)
	@rtl="$$($(lane_orfs) print-VERILOG_FILES | sed -n 's/^VERILOG_FILES: //p')"; \
	MAKEFLAGS= flow/common/run_when_changed.sh $(lane_build)/1_synth.odb \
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

# views for the top: one openroad session a corner, from stage $(1) into folder $(2)
lane_views = for corner in fast typical slow; do \
     VIEW_CORNER=\$$corner VIEW_STAGE=$(1) VIEW_DIR=$(2) LANE_BUILD=$(lane_build) \
     $(lane_openroad) -log $(2)/abstract_\$$corner.log flow/rxc_lane/abstract.tcl || exit 1; \
   done
lane_view_inputs := flow/rxc_lane/abstract.tcl flow/rxc_lane/abstract_lef.tcl $(lane_common) $(lane_sdc)

lane-abstract-placed: lane-place
	@flow/common/run_when_changed.sh $(lane_build)/rxc_lane.lef \
	  "$(call lane_views,4_place,$(lane_build))" \
	  $(lane_build)/4_place.odb $(lane_view_inputs)

lane-cts: lane-place
	@flow/common/run_when_changed.sh $(lane_build)/5_cts.odb \
	  "LANE_BUILD=$(lane_build) $(lane_openroad) -log $(lane_build)/5_1_cts.log flow/rxc_lane/cts.tcl \
	   && LANE_BUILD=$(lane_build) $(lane_openroad) -log $(lane_build)/5_2_cts_shift.log flow/rxc_lane/cts_shift.tcl \
	   && PICTURE_ODB=$(lane_build)/5_cts.odb PICTURE_PNG=$(CURDIR)/$(lane_build)/5_cts.png \
	      $(lane_openroad) -gui flow/common/picture.tcl > /dev/null" \
	  $(lane_build)/4_place.odb flow/rxc_lane/cts.tcl flow/rxc_lane/cts_shift.tcl \
	  flow/rxc_lane/clock_report.tcl $(lane_common) $(lane_sdc)

# early views for the top's clock tree, before routing
lane-cts-views: lane-cts
	@mkdir -p $(lane_build)/cts_views
	@flow/common/run_when_changed.sh $(lane_build)/cts_views/READY \
	  "rm -f $(lane_build)/cts_views/READY && $(call lane_views,5_cts,$(lane_build)/cts_views) \
	   && touch $(lane_build)/cts_views/READY" \
	  $(lane_build)/5_cts.odb $(lane_view_inputs)

lane-grt: lane-cts
	@$(call lane_stage,grt,5_1_grt,5_cts)

lane-route: lane-grt
	@$(call lane_stage,route,5_route,5_1_grt)

lane-abstract: lane-final
	@RWC_KEEP="$(lane_view_files)" flow/common/run_when_changed.sh $(lane_build)/rxc_lane.lef \
	  "$(call lane_views,6_final,$(lane_build))" \
	  $(lane_build)/6_final.odb $(lane_build)/6_final.spef $(lane_view_inputs)

lane_platform := $(FLOW_HOME)/platforms/asap7
lane_lefs := $(lane_platform)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,L R SL,$(lane_platform)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
lane_gds_cells := $(foreach vt,L R SL,$(lane_platform)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

# The final stage takes the routed database, or the ECO's with
# LANE_ROUTED=5_eco.
LANE_ROUTED ?= 5_route

# (each layout's final stage, GDS and views are kept, so that make signoff,
# which runs them on the routed layout and then on the ECO round's, resumes
# without running them again)
lane_final_files := $(addprefix $(lane_build)/6_final,.odb .def .v .spef .rpt .png .log _shift.log)
lane_gds_files := $(addprefix $(lane_build)/,6_final.gds 6_final_gds.log klayout.lyt)
lane_view_files := $(addprefix $(lane_build)/,rxc_lane.lef rxc_lane_fast.lib rxc_lane_typical.lib rxc_lane_slow.lib \
  abstract_fast.log abstract_typical.log abstract_slow.log)
lane-final: lane-route
	@RWC_KEEP="$(lane_final_files)" flow/common/run_when_changed.sh $(lane_build)/6_final.odb \
	  "LANE_ROUTED=$(LANE_ROUTED) LANE_BUILD=$(lane_build) $(lane_openroad) -log $(lane_build)/6_final.log flow/rxc_lane/final.tcl \
	   && LANE_BUILD=$(lane_build) $(lane_openroad) -log $(lane_build)/6_final_shift.log flow/rxc_lane/final_shift.tcl \
	   && PICTURE_ODB=$(lane_build)/6_final.odb PICTURE_PNG=$(CURDIR)/$(lane_build)/6_final.png \
	      $(lane_openroad) -gui flow/common/picture.tcl > /dev/null" \
	  $(lane_build)/$(LANE_ROUTED).odb flow/rxc_lane/final.tcl flow/rxc_lane/final_shift.tcl \
	  flow/rxc_lane/clock_report.tcl $(lane_common) $(lane_sdc)
	@RWC_KEEP="$(lane_gds_files)" flow/common/run_when_changed.sh $(lane_build)/6_final.gds \
	  "$(PYTHON) $(FLOW_HOME)/util/generate_klayout_tech.py --template $(lane_platform)/KLayout/asap7.lyt \
	     --output $(lane_build)/klayout.lyt --lef-files $(lane_lefs) --reference-dir $(lane_build) \
	   && klayout -zz -rd design_name=rxc_lane -rd in_def=$(lane_build)/6_final.def \
	      -rd in_files='$(lane_gds_cells)' -rd seal_file= -rd layer_map= \
	      -rd tech_file=$(lane_build)/klayout.lyt -rd out_file=$(lane_build)/6_final.gds \
	      -r $(FLOW_HOME)/util/def2stream.py > $(lane_build)/6_final_gds.log 2>&1 \
	   && klayout -zz -rd gds=$(lane_build)/6_final.gds -rd top=rxc_lane \
	      -r flow/rxc_lane/check_gds.py >> $(lane_build)/6_final_gds.log 2>&1" \
	  $(lane_build)/6_final.def flow/rxc_lane/check_gds.py

# the GDS check must fail on a layout without signal vias (a kit cell)
lane-gds-check-selftest:
	@if klayout -zz -rd gds=$(lane_platform)/gds/asap7sc7p5t_28_R_220121a.gds -rd top=INVx1_ASAP7_75t_R \
	     -r flow/rxc_lane/check_gds.py > $(lane_build)/gds_check_selftest.log 2>&1; then \
	   echo "check_gds.py passed a cell without signal vias"; exit 1; \
	 fi
	@grep -q "check_gds: no VIA12 under INVx1_ASAP7_75t_R" $(lane_build)/gds_check_selftest.log
	@echo "check_gds.py fails on a layout without signal vias, as it must"

# One ECO round on the routed database in mode ECO_MODE (func or shift),
# on the parasitics of a whole sign-off run of the final database.
ECO_MODE ?= shift
LANE_ECO_PARASITICS ?= build/signoff/rxc_lane/parasitics
lane_eco_parasitics := $(LANE_ECO_PARASITICS)

lane-eco: lane-route
	@flow/common/run_when_changed.sh $(lane_build)/5_eco.odb \
	  "ECO_MODE=$(ECO_MODE) ECO_PARASITICS=$(lane_eco_parasitics) LANE_BUILD=$(lane_build) \
	   $(lane_openroad) -log $(lane_build)/5_eco.log flow/rxc_lane/eco.tcl" \
	  $(lane_build)/5_route.odb $(lane_eco_parasitics)/SS.spef $(lane_eco_parasitics)/FF.spef \
	  flow/rxc_lane/eco.tcl $(lane_common) $(lane_sdc)

# the routed layout for the run records
lane-route-picture: lane-route
	klayout -zz -rd source=$(lane_build)/5_route.png -rd target=runs/img/rxc_lane_route.png -rd width=800 \
	  -r flow/rxc_lane/scale_picture.py

# The partition's hand-off views (LEF and the three Liberty views), as
# make signoff builds them from the ECO round's layout, are committed in
# views/rxc_lane, and the top's flow reads those, so that the top starts at
# once while the partition is built beside it. make lane-views copies the
# views just built over the committed ones; lane-views-check fails unless
# every built view equals its committed copy byte for byte.
lane_handoff := views/rxc_lane
lane_handoff_files := rxc_lane.lef rxc_lane_slow.lib rxc_lane_typical.lib rxc_lane_fast.lib

lane-views:
	cp $(addprefix $(lane_build)/,$(lane_handoff_files)) $(lane_handoff)/

lane-views-check:
	@status=0; \
	for file in $(lane_handoff_files); do \
	  if ! test -f $(lane_build)/$$file; then echo "lane views: $(lane_build)/$$file is missing"; status=1; \
	  elif ! test -f $(lane_handoff)/$$file; then echo "lane views: $(lane_handoff)/$$file is missing"; status=1; \
	  elif ! cmp -s $(lane_build)/$$file $(lane_handoff)/$$file; then \
	    echo "lane views: $(lane_build)/$$file differs from the committed $(lane_handoff)/$$file (make lane-views copies it)"; status=1; \
	  else echo "lane views: $$file equals the committed view"; fi; \
	done; exit $$status
