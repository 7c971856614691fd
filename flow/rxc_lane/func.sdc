source /opt/signoff/sdc.tcl

set core_period 941
set lane_period 7999

# clocks
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name lane_rclk -period $lane_period [get_ports lane_rclk]
set_clock_uncertainty -setup 28 [get_clocks core_clk]
set_clock_uncertainty -setup 240 [get_clocks lane_rclk]
set_clock_uncertainty -hold 8 [get_clocks {core_clk lane_rclk}]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# mode
# scan held off, so the lane clock mux passes lane_rclk, the clock gates
# follow their enables and every flop takes D
set_case_analysis 0 [get_ports scan_mode]
set_case_analysis 0 [get_ports scan_en]

# drivers and loads
# The partition's timing views are written without drivers, because
# write_timing_model would count the clock port's driver into every arc.
if {![info exists ::timing_views_without_drivers]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 4 [all_outputs]

# derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# lane words, timed at the pin
set lane_inputs [get_ports {lane_data[*] lane_valid}]
set_input_delay -clock lane_rclk -min 400 $lane_inputs
set_input_delay -clock lane_rclk -max 4000 $lane_inputs

# core ports
# Every core port has a register on each side of the partition edge. The
# matrix inputs come over a long wire from the top's memory flop banks, so
# they get 60% of the period outside the partition, the other ports 30%.
set outside [at_mean_arrival core_clk]
set matrix_inputs [get_ports mx_*]
set control_inputs [get_ports {lane_enable rel_valid drop}]
set core_outputs [get_ports {st_* ct_* res_*}]
set_input_delay {*}$outside -min 0 [concat $matrix_inputs $control_inputs]
set_input_delay {*}$outside -max [expr {0.6 * $core_period}] $matrix_inputs
set_input_delay {*}$outside -max [expr {0.3 * $core_period}] $control_inputs
set_output_delay {*}$outside -min 0 $core_outputs
set_output_delay {*}$outside -max [expr {0.3 * $core_period}] $core_outputs

# scan ports
# Chain 0 runs on the lane clock and chains 1 to 3 on the core clock. With
# scan_en low the chains carry no data, but their ends are still timed
# like the other ports.
set lane_outside [at_mean_arrival lane_rclk]
set_input_delay {*}$lane_outside -min 0 [get_ports {scan_in[0]}]
set_input_delay {*}$lane_outside -max [expr {0.3 * $lane_period}] [get_ports {scan_in[0]}]
set_output_delay {*}$lane_outside -min 0 [get_ports {scan_out[0]}]
set_output_delay {*}$lane_outside -max [expr {0.3 * $lane_period}] [get_ports {scan_out[0]}]
set_input_delay {*}$outside -min 0 [get_ports {scan_in[1] scan_in[2] scan_in[3]}]
set_input_delay {*}$outside -max [expr {0.3 * $core_period}] [get_ports {scan_in[1] scan_in[2] scan_in[3]}]
set_output_delay {*}$outside -min 0 [get_ports {scan_out[1] scan_out[2] scan_out[3]}]
set_output_delay {*}$outside -max [expr {0.3 * $core_period}] [get_ports {scan_out[1] scan_out[2] scan_out[3]}]

# resets
# Both resets are asynchronous and reach only reset synchronizers, so they
# get one core period and no hold or removal check.
set resets [get_ports {core_rst_n lane_rst_n}]
set_max_delay $core_period -ignore_clock_latency -from $resets
set_false_path -hold -from $resets

# buffer pointers
# Each Gray pointer bit gets 700 ps and no hold check, so that the bits of
# a pointer reach the synchronizer within one capture period of each other.
foreach sync {u_buffer_read.u_write_sync u_buffer_write.u_read_sync} {
  set first_stage [get_pins $sync.stage*/D]
  set launch [get_fanin -to $first_stage -startpoints_only -flat]
  set_max_delay 700 -ignore_clock_latency -from $launch -to $first_stage
  set_false_path -hold -from $launch -to $first_stage
}

# lane reset level
# The lane side's reset level enters the core side through a synchronizer,
# bounded by one core period with no hold check.
set first_stage [get_pins u_buffer_read.u_reset_sync.stage*/D]
set launch [get_fanin -to $first_stage -startpoints_only -flat]
set_max_delay $core_period -ignore_clock_latency -from $launch -to $first_stage
set_false_path -hold -from $launch -to $first_stage

# buffer words
# Words and stream-start flags are read on the core side only once the
# synchronized write pointer shows them, so they get one core period and
# no hold check.
set entries [get_cells u_buffer_write.g_entry*stored_*]
set_max_delay $core_period -ignore_clock_latency -from $entries -to [get_clocks core_clk]
set_false_path -hold -from $entries -to [get_clocks core_clk]
