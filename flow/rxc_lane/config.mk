export DESIGN_NAME = rxc_lane
export DESIGN_NICKNAME = rxc_lane
export PLATFORM = asap7

lane_root := $(abspath $(dir $(DESIGN_CONFIG))/../..)

export VERILOG_FILES ?= $(addprefix $(lane_root)/rtl/, \
  rxc_pkg.sv rxc_clock_gate.sv rxc_clock_mux.sv rxc_reset_sync.sv rxc_sync.sv \
  rxc_product_tree.sv rxc_complex_multiplier.sv rxc_window.sv rxc_fft_stage.sv \
  rxc_transform.sv rxc_lane_buffer_write.sv rxc_lane_buffer_read.sv \
  rxc_matrix.sv rxc_inverse.sv rxc_integrator.sv rxc_lane.sv)
export SDC_FILE = $(lane_root)/flow/rxc_lane/func.sdc
export SYNTH_HDL_FRONTEND = slang

# synthesis
export CORNER = WC
# SLVT cells stay out of synthesis (DONT_USE_CELLS in rxc_lane.mk) and
# come in only through timing repair, which keeps them few
export ASAP7_USE_VT = LVT RVT SLVT
export ABC_CLOCK_PERIOD_IN_PS = 941
export ABC_AREA = 1
export ADDER_MAP_FILE =
export SYNTH_ARGS = -noabc
