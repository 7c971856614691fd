export DESIGN_NAME = rxc_top
export DESIGN_NICKNAME = rxc_top
export PLATFORM = asap7

top_root := $(abspath $(dir $(DESIGN_CONFIG))/../..)
top_platform := $(FLOW_HOME)/platforms/asap7

# the partition is a hard macro here, read by its abstract
export VERILOG_FILES ?= $(filter-out %/rxc_lane.sv,$(sort $(wildcard $(top_root)/rtl/*.sv)))
export SDC_FILE = $(top_root)/flow/rxc_top/func.sdc
export SYNTH_HDL_FRONTEND = slang

# macros
export LANE_ABSTRACT ?= $(top_root)/build/flow/rxc_top/standin
export TOP_MEMORIES = fakeram_32x46 fakeram7_64x256 fakeram_256x64
export ADDITIONAL_LEFS = $(LANE_ABSTRACT)/rxc_lane.lef \
  $(foreach memory,$(TOP_MEMORIES),$(top_platform)/lef/$(memory).lef)
export ADDITIONAL_LIBS = $(LANE_ABSTRACT)/rxc_lane_slow.lib \
  $(foreach memory,$(TOP_MEMORIES),$(top_platform)/lib/NLDM/$(memory).lib)

# synthesis
export CORNER = WC
export ASAP7_USE_VT = LVT RVT
export ABC_CLOCK_PERIOD_IN_PS = 941
export ABC_AREA = 1
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
