set flow [file dirname [file normalize [info script]]]
set build $::env(LANE_BUILD)
foreach part {views strict_sdc checks reports} {
  source $flow/../common/$part.tcl
}
source $flow/clock_report.tcl

load_asap7_design {LVT RVT SLVT} {slow fast} $build/4_place.odb
read_sdc_strictly $flow/func.sdc
set_routing_layers -signal M2-M6 -clock M4-M6
estimate_parasitics -placement

# clock trees
# core_clk is built from its north pin, lane_rclk from the output of the
# lane clock mux. Leaf clusters of 20 within 30 um keep each leaf buffer
# close to its flops, so that the clock pin slew stays low.
clock_tree_synthesis -buf_list {BUFx12f_ASAP7_75t_L} -root_buf BUFx16f_ASAP7_75t_L \
  -sink_clustering_enable -sink_clustering_size 20 -sink_clustering_max_diameter 30 \
  -balance_levels -repair_clock_nets -apply_ndr none
detailed_placement
check_placement -verbose

# constraints on the built tree
set ::clock_tree_built 1
read_sdc_strictly $flow/func.sdc
estimate_parasitics -placement
set report [open $build/5_cts.rpt w]
puts $report "clock tree, before repair"
puts $report [join [clock_tree_figures {core_clk lane_rclk}] "\n"]
puts $report "setup slow: WNS [scene_slack slow max] ps, TNS [scene_tns slow max] ps"
puts $report "hold slow: WNS [scene_slack slow min] ps, fast: WNS [scene_slack fast min] ps"
close $report
write_db $build/5_1_tree.odb

# repair
repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin 10
detailed_placement
check_placement -verbose
global_connect

write_db $build/5_2_func.odb
estimate_parasitics -placement
set report [open $build/5_cts.rpt a]
puts $report "\nfunc, after repair"
puts $report [join [clock_tree_figures {core_clk lane_rclk}] "\n"]
puts $report "setup slow: WNS [scene_slack slow max] ps, TNS [scene_tns slow max] ps"
puts $report "hold slow: WNS [scene_slack slow min] ps, fast: WNS [scene_slack fast min] ps"
close $report
foreach scene {slow fast} {
  report_clock_latency -clocks {core_clk lane_rclk} -scenes $scene -digits 1 >> $build/5_cts.rpt
}
write_stage_report $build/5_cts_func.rpt cts
