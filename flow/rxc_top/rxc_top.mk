top_build := build/flow/rxc_top
top_threads := 4
top_orfs_results := $(top_build)/orfs/results/asap7/rxc_top/base

# the partition's committed hand-off views (views/rxc_lane, which make
# lane-views-check holds equal to the ones that the partition's flow
# builds), the stand-in without them; another folder of views
# (TOP_LANE_VIEWS=build/flow/rxc_lane/cts_views) can be named
top_lane_abstract := $(or $(TOP_LANE_VIEWS),$(if $(wildcard views/rxc_lane/rxc_lane.lef),views/rxc_lane,$(top_build)/standin))
top_lane_views := $(addprefix $(top_lane_abstract)/,rxc_lane.lef rxc_lane_slow.lib rxc_lane_fast.lib)

top_orfs := $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
  DESIGN_CONFIG=$(CURDIR)/flow/rxc_top/config.mk \
  WORK_HOME=$(CURDIR)/$(top_build)/orfs \
  LANE_ABSTRACT=$(CURDIR)/$(top_lane_abstract) \
  NUM_CORES=$(top_threads) \
  DONT_USE_CELLS='*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*'
top_openroad := QT_QPA_PLATFORM=offscreen openroad -exit -no_splash -threads $(top_threads)
# routing, most of the top's time, runs on eight threads, pinned like the rest
top_route_threads := 8
# detailed routing alone, three hours on eight threads (run top-route-8),
# takes fourteen, with one core left to the rest of the machine
top_detail_route_threads := 14
top_common := $(sort $(wildcard flow/common/*.tcl)) flow/rxc_top/load.tcl
# the stages read the func constraints only
top_sdc := flow/rxc_top/func.sdc

# one openroad stage, its log, report and picture beside its database;
# a fifth argument gives the stage another thread count, and a sixth a
# command to run ahead of it
top_stage = flow/common/run_when_changed.sh $(top_build)/$(2).odb \
  "$(6)TOP_BUILD=$(top_build) LANE_ABSTRACT=$(top_lane_abstract) \
   $(if $(5),$(subst -threads $(top_threads),-threads $(5),$(top_openroad)),$(top_openroad)) -log $(top_build)/$(2).log flow/rxc_top/$(1).tcl \
   && PICTURE_ODB=$(top_build)/$(2).odb PICTURE_PNG=$(CURDIR)/$(top_build)/$(2).png \
   QT_QPA_PLATFORM=offscreen openroad -gui -exit -no_splash flow/rxc_top/picture.tcl > /dev/null" \
  $(top_build)/$(3).odb flow/rxc_top/$(1).tcl $(top_common) $(top_sdc) $(top_lane_views) $(4)

.PHONY: top-standin top-synth top-floorplan top-pdn top-place top-cts top-grt top-grt-shift top-route top-eco-repair top-eco top-eco-vt top-eco-flat top-eco-flat-vt top-final top-gds

top-standin:
	@flow/common/run_when_changed.sh $(top_build)/standin/rxc_lane.lef \
	  "python3 flow/rxc_top/lane_standin.py --manual doc/interface.rst --out $(top_build)/standin" \
	  flow/rxc_top/lane_standin.py doc/interface.rst

# MAKEFLAGS is emptied, so that the flow's make runs one job at a time: its rule for 1_2_yosys.v and
# 1_2_yosys.sdc names two targets that are not grouped, and under make ci's -j2 both ran synthesis at
# once, one reading the other's half-written mem.json (a CI failure in the top's synthesis)
top-synth: $(if $(findstring standin,$(top_lane_abstract)),top-standin)
	@mkdir -p $(top_build)
	@rtl="$$($(top_orfs) print-VERILOG_FILES | sed -n 's/^VERILOG_FILES: //p')"; \
	MAKEFLAGS= flow/common/run_when_changed.sh $(top_build)/1_synth.odb \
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

top-cts: top-place
	@$(call top_stage,cts,5_cts,4_place,flow/rxc_top/clocks.tcl)

top-grt: top-cts
	@$(call top_stage,grt,5_1_grt,5_cts,flow/rxc_top/clocks.tcl,$(top_route_threads))

# hold repair in shift, before detailed routing
# (func_critical.tcl first lists the nets that func setup can't spare)
top-grt-shift: top-grt
	@$(call top_stage,grt_shift,5_2_grt_shift,5_1_grt,flow/rxc_top/clocks.tcl flow/rxc_top/shift.sdc flow/rxc_top/func_critical.tcl,$(top_route_threads),\
	  TOP_BUILD=$(top_build) LANE_ABSTRACT=$(top_lane_abstract) FUNC_CRITICAL=$(top_build)/5_2_func_critical.txt \
	  $(subst -threads $(top_threads),-threads $(top_route_threads),$(top_openroad)) -log $(top_build)/5_2_func_critical.log flow/rxc_top/func_critical.tcl \
	  && FUNC_CRITICAL=$(top_build)/5_2_func_critical.txt )

top-route: top-grt-shift
	@$(call top_stage,route,5_route,5_2_grt_shift,flow/rxc_top/clocks.tcl,$(top_detail_route_threads))

# The ECO round on the routed layout (eco.tcl): a shift step at each of the
# fast, typical and slow corners, then a func step, each on sign-off's
# parasitics of the routed layout (a sign-off run on the final stage of
# TOP_ROUTED=5_route; TOP_ECO_PARASITICS names its parasitics folder), and
# one detailed route of every changed net, on the route stage's thread
# count, since the router's first iteration walks the whole top again
# (60% of it in 20.7 minutes on eight threads in the ECO round on run
# top-route-11). The final stage takes its
# result with TOP_ROUTED=5_eco.
TOP_ROUTED ?= 5_route
TOP_ECO_PARASITICS ?= build/signoff/rxc_top/parasitics
top_eco_run = TOP_ECO_STEP=$(1) TOP_ECO_IN=$(2) TOP_ECO_OUT=$(3) TOP_ECO_CORNER=$(4) TOP_ECO_PARASITICS=$(TOP_ECO_PARASITICS) \
   TOP_BUILD=$(top_build) LANE_ABSTRACT=$(top_lane_abstract) \
   $(subst -threads $(top_threads),-threads $(top_route_threads),$(top_openroad)) -log $(top_build)/$(3).log flow/rxc_top/eco.tcl
top_eco_deps = flow/rxc_top/eco.tcl flow/rxc_top/clocks.tcl flow/rxc_top/clock_split.tcl $(top_common) $(top_lane_views) \
  $(top_lane_abstract)/rxc_lane_typical.lib $(addprefix $(TOP_ECO_PARASITICS)/,SS.spef TT.spef FF.spef)

top-eco-repair: top-route
	@flow/common/run_when_changed.sh $(top_build)/5_eco_func.odb \
	  "$(call top_eco_run,shift,5_route,5_eco_shift_fast,fast) \
	   && $(call top_eco_run,shift,5_eco_shift_fast,5_eco_shift_typical,typical) \
	   && $(call top_eco_run,shift,5_eco_shift_typical,5_eco_shift_slow,slow) \
	   && $(call top_eco_run,func,5_eco_shift_slow,5_eco_func)" \
	  $(top_build)/5_route.odb flow/rxc_top/func.sdc flow/rxc_top/shift.sdc $(top_eco_deps)

top-eco: top-eco-repair
	@flow/common/run_when_changed.sh $(top_build)/5_eco.odb \
	  "TOP_ECO_IN=5_eco_func TOP_ECO_OUT=5_eco TOP_ECO_ROUTE_NETS=flow/rxc_top/eco_route_nets.txt TOP_BUILD=$(top_build) \
	   $(subst -threads $(top_threads),-threads $(top_detail_route_threads),$(top_openroad)) -log $(top_build)/5_eco.log flow/rxc_top/eco_route.tcl" \
	  $(top_build)/5_eco_func.odb flow/rxc_top/eco_route.tcl flow/rxc_top/eco_route_nets.txt flow/rxc_top/load.tcl $(top_common)

# The threshold-voltage ECO round (eco_vt.py, sessions in eco_vt.tcl) on the
# ECO round's routed layout, on sign-off's parasitics of its final stage
# (TOP_VT_PARASITICS, a sign-off run's parasitics folder): cells on failing
# setup paths move to a faster threshold voltage and cells on failing hold
# paths to a slower one, one mode and one corner a session as sign-off times
# them. The kit draws the three flavours of a cell alike but for the
# implant, so no wire moves and no route follows. Sessions run on one thread
# each, six hold sessions at once. The final stage takes the result with
# TOP_ROUTED=5_eco_vt.
TOP_VT_PARASITICS ?= build/signoff/rxc_top_after_eco/parasitics
top-eco-vt: top-eco
	@flow/common/run_when_changed.sh $(top_build)/5_eco_vt.odb \
	  "TOP_BUILD=$(top_build) LANE_ABSTRACT=$(top_lane_abstract) \
	   python3 flow/rxc_top/eco_vt.py --input 5_eco --output 5_eco_vt --parasitics $(TOP_VT_PARASITICS) --jobs 6" \
	  $(top_build)/5_eco.odb flow/rxc_top/eco_vt.py flow/rxc_top/eco_vt.tcl flow/rxc_top/clocks.tcl $(top_common) \
	  flow/rxc_top/func.sdc flow/rxc_top/shift.sdc $(top_lane_views) $(top_lane_abstract)/rxc_lane_typical.lib \
	  $(addprefix $(TOP_VT_PARASITICS)/,SS.spef TT.spef FF.spef)

# The flat-timing ECO round (eco_flat.py, eco_flat.tcl, eco_route.tcl)
# on the threshold-voltage round's layout. Its first step takes hold
# buffers off the setup paths that sign-off's slow corner reads short, and
# keeps those paths' nets out of the round's hold repair. A flat session of both netlists
# on sign-off's netlist and parasitics of that layout (TOP_FLAT_SIGNOFF, a
# sign-off run's folder; TOP_FLAT_LANE, the partition's) chooses top
# registers whose clock pins move up the tree, so that they launch their
# paths into the partitions earlier, and long wires on the paths that stay
# short that get a repeater half-way; a session a scene then repairs hold
# (func fast and slow, shift fast, typical and slow), and the top is routed
# again (eco_flat_route_nets.txt says why every net). The final stage takes the result with TOP_ROUTED=5_eco_flat.
TOP_FLAT_SIGNOFF ?= build/signoff/rxc_top_after_vt
TOP_FLAT_LANE ?= build/signoff/rxc_lane
top_flat_run = TOP_FLAT_STEP=$(1) TOP_FLAT_IN=$(2) TOP_FLAT_OUT=$(3) TOP_FLAT_MODE=$(4) TOP_FLAT_CORNER=$(5) \
   TOP_FLAT_MOVES=$(top_build)/5_eco_flat_moves.txt TOP_FLAT_REPEATERS=$(top_build)/5_eco_flat_repeaters.txt \
   TOP_FLAT_PARASITICS=$(TOP_FLAT_SIGNOFF)/parasitics \
   TOP_FLAT_CHANGED=$(top_build)/5_eco_flat_changed.txt TOP_FLAT_KEPT=$(top_build)/5_eco_flat_kept.txt \
   TOP_BUILD=$(top_build) LANE_ABSTRACT=$(top_lane_abstract) \
   $(top_openroad) -log $(top_build)/$(3).log flow/rxc_top/eco_flat.tcl
top_flat_session_deps := flow/rxc_top/eco_flat.py flow/rxc_top/eco_flat_paths.tcl flow/rxc_top/eco_flat_slews.tcl \
  scripts/own_sta.py scripts/own_sta_design.tcl flow/common/strict_sdc.tcl flow/rxc_top/func.sdc flow/rxc_lane/func.sdc \
  $(addprefix $(TOP_FLAT_SIGNOFF)/parasitics/,SS.spef TT.spef) $(TOP_FLAT_SIGNOFF)/layout/final.v \
  $(TOP_FLAT_LANE)/layout/final.v $(addprefix $(TOP_FLAT_LANE)/parasitics/,SS.spef TT.spef)
top-eco-flat: top-eco-vt
	@flow/common/run_when_changed.sh $(top_build)/5_eco_flat_clock_pins.txt \
	  "TOP_BUILD=$(top_build) TOP_FLAT_IN=5_eco_vt TOP_FLAT_PLACES=$(top_build)/5_eco_flat_clock_pins.txt \
	   $(top_openroad) -log $(top_build)/5_eco_flat_clock_pins.log flow/rxc_top/eco_flat_clock_pins.tcl" \
	  $(top_build)/5_eco_vt.odb flow/rxc_top/eco_flat_clock_pins.tcl
	@flow/common/run_when_changed.sh $(top_build)/5_eco_flat_moves.txt \
	  "python3 flow/rxc_top/eco_flat.py --top $(TOP_FLAT_SIGNOFF) --lane $(TOP_FLAT_LANE) \
	     --work $(top_build)/eco_flat --moves $(top_build)/5_eco_flat_moves.txt \
	     --repeaters $(top_build)/5_eco_flat_repeaters.txt --clock-pins $(top_build)/5_eco_flat_clock_pins.txt" \
	  $(top_build)/5_eco_vt.odb $(top_build)/5_eco_flat_clock_pins.txt $(top_flat_session_deps)
	@flow/common/run_when_changed.sh $(top_build)/5_eco_flat_shift_slow.odb \
	  "$(call top_flat_run,unhold,5_eco_vt,5_eco_flat_unhold,func,slow) \
	   && $(call top_flat_run,move,5_eco_flat_unhold,5_eco_flat_move) \
	   && $(call top_flat_run,hold,5_eco_flat_move,5_eco_flat_func_fast,func,fast) \
	   && $(call top_flat_run,hold,5_eco_flat_func_fast,5_eco_flat_func_slow,func,slow) \
	   && $(call top_flat_run,hold,5_eco_flat_func_slow,5_eco_flat_shift_fast,shift,fast) \
	   && $(call top_flat_run,hold,5_eco_flat_shift_fast,5_eco_flat_shift_typical,shift,typical) \
	   && $(call top_flat_run,hold,5_eco_flat_shift_typical,5_eco_flat_shift_slow,shift,slow)" \
	  $(top_build)/5_eco_vt.odb $(top_build)/5_eco_flat_moves.txt $(top_build)/5_eco_flat_repeaters.txt flow/rxc_top/eco_flat.tcl \
	  $(top_common) flow/rxc_top/func.sdc flow/rxc_top/shift.sdc \
	  $(top_lane_views) $(top_lane_abstract)/rxc_lane_typical.lib \
	  $(addprefix $(TOP_FLAT_SIGNOFF)/parasitics/,SS.spef TT.spef FF.spef)
	@flow/common/run_when_changed.sh $(top_build)/5_eco_flat.odb \
	  "TOP_ECO_IN=5_eco_flat_shift_slow TOP_ECO_OUT=5_eco_flat TOP_ECO_ROUTE_NETS=flow/rxc_top/eco_flat_route_nets.txt TOP_BUILD=$(top_build) \
	   $(subst -threads $(top_threads),-threads $(top_detail_route_threads),$(top_openroad)) -log $(top_build)/5_eco_flat.log flow/rxc_top/eco_route.tcl" \
	  $(top_build)/5_eco_flat_shift_slow.odb flow/rxc_top/eco_route.tcl flow/rxc_top/eco_flat_route_nets.txt flow/rxc_top/load.tcl $(top_common)

# The second threshold-voltage round, on the flat-timing round's routed
# layout and sign-off's netlist and parasitics of its final stage
# (TOP_FLAT_VT_SIGNOFF, a sign-off run's folder that holds the parasitics
# check's netlist): the flat-timing round's route lays every net again, and
# the paths that it leaves short at the slow corner, or at hold, get the
# same swaps as in the first round, with no route after them. A flat step
# first (eco_flat_vt.py) gives the top cells on the paths that flat timing
# across the levels reads short the SLVT flavour, and the round applies
# those swaps ahead of its own sessions. The final stage takes the result
# with TOP_ROUTED=5_eco_flat_vt.
TOP_FLAT_VT_SIGNOFF ?= build/signoff/rxc_top_after_flat
top-eco-flat-vt: top-eco-flat
	@flow/common/run_when_changed.sh $(top_build)/5_eco_flat_vt_seed.txt \
	  "python3 flow/rxc_top/eco_flat_vt.py --top $(TOP_FLAT_VT_SIGNOFF) --lane $(TOP_FLAT_LANE) \
	     --work $(top_build)/eco_flat_vt --seed $(top_build)/5_eco_flat_vt_seed.txt \
	     > $(top_build)/5_eco_flat_vt_seed.log 2>&1 || { cat $(top_build)/5_eco_flat_vt_seed.log; exit 1; }" \
	  $(top_build)/5_eco_flat.odb flow/rxc_top/eco_flat_vt.py flow/rxc_top/eco_flat_vt_paths.tcl scripts/own_sta.py \
	  scripts/own_sta_design.tcl flow/common/strict_sdc.tcl flow/rxc_top/func.sdc flow/rxc_lane/func.sdc \
	  $(TOP_FLAT_VT_SIGNOFF)/parasitics/SS.spef $(TOP_FLAT_VT_SIGNOFF)/layout/final.v \
	  $(TOP_FLAT_LANE)/layout/final.v $(TOP_FLAT_LANE)/parasitics/SS.spef
	@flow/common/run_when_changed.sh $(top_build)/5_eco_flat_vt.odb \
	  "TOP_BUILD=$(top_build) LANE_ABSTRACT=$(top_lane_abstract) \
	   python3 flow/rxc_top/eco_vt.py --input 5_eco_flat --output 5_eco_flat_vt --parasitics $(TOP_FLAT_VT_SIGNOFF)/parasitics \
	     --seed $(top_build)/5_eco_flat_vt_seed.txt --jobs 6" \
	  $(top_build)/5_eco_flat.odb $(top_build)/5_eco_flat_vt_seed.txt \
	  flow/rxc_top/eco_vt.py flow/rxc_top/eco_vt.tcl flow/rxc_top/clocks.tcl $(top_common) \
	  flow/rxc_top/func.sdc flow/rxc_top/shift.sdc $(top_lane_views) $(top_lane_abstract)/rxc_lane_typical.lib \
	  $(addprefix $(TOP_FLAT_VT_SIGNOFF)/parasitics/,SS.spef TT.spef FF.spef)

# final layout with its reports in both modes
# (each layout's final stage and GDS are kept, so that make signoff, which
# runs them in turn on four layouts, resumes without running them again)
top_final_files := $(addprefix $(top_build)/6_final,.odb .def .v .spef .rpt .png .log _func.log _shift.log)
top-final: $(if $(filter 5_eco_flat_vt,$(TOP_ROUTED)),top-eco-flat-vt,$(if $(filter 5_eco_flat,$(TOP_ROUTED)),top-eco-flat,$(if $(filter 5_eco_vt,$(TOP_ROUTED)),top-eco-vt,$(if $(filter 5_eco,$(TOP_ROUTED)),top-eco,top-route))))
	@RWC_KEEP="$(top_final_files)" flow/common/run_when_changed.sh $(top_build)/6_final.odb \
	  "TOP_ROUTED=$(TOP_ROUTED) TOP_BUILD=$(top_build) LANE_ABSTRACT=$(top_lane_abstract) \
	   $(top_openroad) -log $(top_build)/6_final.log flow/rxc_top/final.tcl \
	   && TOP_MODE=func TOP_BUILD=$(top_build) LANE_ABSTRACT=$(top_lane_abstract) \
	   $(top_openroad) -log $(top_build)/6_final_func.log flow/rxc_top/mode_report.tcl \
	   && TOP_MODE=shift TOP_BUILD=$(top_build) LANE_ABSTRACT=$(top_lane_abstract) \
	   $(top_openroad) -log $(top_build)/6_final_shift.log flow/rxc_top/mode_report.tcl \
	   && PICTURE_ODB=$(top_build)/6_final.odb PICTURE_PNG=$(CURDIR)/$(top_build)/6_final.png PICTURE_ROUTING=1 \
	   QT_QPA_PLATFORM=offscreen openroad -gui -exit -no_splash flow/rxc_top/picture.tcl > /dev/null" \
	  $(top_build)/$(TOP_ROUTED).odb flow/rxc_top/final.tcl flow/rxc_top/mode_report.tcl flow/rxc_top/clocks.tcl \
	  $(top_common) flow/rxc_top/func.sdc flow/rxc_top/shift.sdc $(top_lane_views)

# GDS of the final layout with the partition's and the cells' layouts merged
# in; the kit's fakeram macros have a LEF only, so their cells stay empty
top_platform := $(FLOW_HOME)/platforms/asap7
top_lane_gds := build/flow/rxc_lane/6_final.gds
top_lefs := $(top_platform)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,L R SL,$(top_platform)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(foreach memory,fakeram_32x46 fakeram7_64x256 fakeram_256x64,$(top_platform)/lef/$(memory).lef) \
  $(top_lane_abstract)/rxc_lane.lef
top_gds := $(foreach vt,L R SL,$(top_platform)/gds/asap7sc7p5t_28_$(vt)_220121a.gds) $(top_lane_gds)

top-gds: top-final
	@RWC_KEEP="$(top_build)/6_final.gds $(top_build)/6_final_gds.log $(top_build)/klayout.lyt" flow/common/run_when_changed.sh $(top_build)/6_final.gds \
	  "python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(top_platform)/KLayout/asap7.lyt \
	     --output $(top_build)/klayout.lyt --reference-dir $(top_build) --lef-files $(top_lefs) \
	   && GDS_ALLOW_EMPTY='fakeram.*' QT_QPA_PLATFORM=offscreen klayout -zz -rd design_name=rxc_top \
	      -rd in_def=$(top_build)/6_final.def -rd in_files='$(top_gds)' -rd seal_file= \
	      -rd out_file=$(top_build)/6_final.gds -rd tech_file=$(top_build)/klayout.lyt -rd layer_map= \
	      -r $(FLOW_HOME)/util/def2stream.py > $(top_build)/6_final_gds.log 2>&1" \
	  $(top_build)/6_final.odb $(top_lefs) $(top_gds)

.PHONY: top-clock-selftest
top-clock-selftest:
	SELFTEST_DIR=$(top_build)/clock_selftest tclsh flow/rxc_top/clocks_selftest.tcl

# bump map and feed points for the sign-off's drop analysis, from the grid stage
top-bumps: top-pdn
	BUMP_FILE=signoff/rxc_top.bumps.toml TOP_BUILD=$(top_build) \
	  $(top_openroad) -log $(top_build)/bumps.log flow/rxc_top/bumps.tcl
