source /opt/signoff/sdc.tcl

set scan_period 10000

# clocks
# In shift the top drives scan_clk onto the core_clk pin as well, and the
# lane clock mux selects scan_clk, so one clock reaches every flop.
create_clock -name scan_clk -period $scan_period [get_ports {scan_clk core_clk}]
set_clock_uncertainty -setup 240 [get_clocks scan_clk]
set_clock_uncertainty -hold 8 [get_clocks scan_clk]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# mode
# shift: the lane clock mux selects scan_clk, the clock gates are open and
# every flop takes SI
set_case_analysis 1 [get_ports scan_mode]
set_case_analysis 1 [get_ports scan_en]

# The tester holds both resets released while the chains shift, so their
# release is not timed against scan_clk here; func times it.
set_case_analysis 1 [get_ports {core_rst_n lane_rst_n}]

# drivers and loads
if {![info exists ::timing_views_without_drivers]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4 [all_outputs]

# derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# scan ports
set outside [at_mean_arrival scan_clk]
set_input_delay {*}$outside -min 0 [get_ports scan_in*]
set_input_delay {*}$outside -max [expr {0.3 * $scan_period}] [get_ports scan_in*]
set_output_delay {*}$outside -min 0 [get_ports scan_out*]
set_output_delay {*}$outside -max [expr {0.3 * $scan_period}] [get_ports scan_out*]

# functional ports
# In shift the top's registers on the other side also run on scan_clk, so the
# functional ports keep a budget against it; their values do not matter while
# the chains shift, but every path stays timed.
set functional_inputs [get_ports {lane_data* lane_valid lane_enable rel_valid drop mx_* core_rst_n lane_rst_n}]
set functional_outputs [get_ports {st_* ct_* res_*}]
set_input_delay {*}$outside -min 0 $functional_inputs
set_input_delay {*}$outside -max [expr {0.3 * $scan_period}] $functional_inputs
set_output_delay {*}$outside -min 0 $functional_outputs
set_output_delay {*}$outside -max [expr {0.3 * $scan_period}] $functional_outputs
