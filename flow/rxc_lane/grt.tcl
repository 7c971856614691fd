set flow [file dirname [file normalize [info script]]]
set build $::env(LANE_BUILD)
foreach part {views strict_sdc checks reports} {
  source $flow/../common/$part.tcl
}

load_asap7_design {LVT RVT SLVT} {slow fast} $build/5_cts.odb
set ::clock_tree_built 1
read_sdc_strictly $flow/func.sdc
set_routing_layers -signal M2-M6 -clock M4-M6
set_global_routing_layer_adjustment M2-M6 0.25

# global route
# Without -allow_congestion the router stops on overflow that it cannot clear.
global_route -congestion_report_file $build/5_1_grt_congestion.rpt -verbose
estimate_parasitics -global_routing
set before [list [scene_slack slow max] [scene_slack slow min] [scene_slack fast min] \
  [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
puts "global route: setup slow [lindex $before 0] ps, hold slow [lindex $before 1] ps, fast [lindex $before 2] ps, slew violations [lindex $before 3], capacitance violations [lindex $before 4]"

# repair on global-route parasitics
global_route -start_incremental
if {[lindex $before 3] + [lindex $before 4] > 0} {
  repair_design
}
repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin 10
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $build/5_1_grt_incremental.rpt
global_connect
estimate_parasitics -global_routing

set report [open $build/5_1_grt.rpt w]
puts $report "global route, func"
puts $report "before repair: setup slow WNS [lindex $before 0] ps, hold slow WNS [lindex $before 1] ps, fast WNS [lindex $before 2] ps, slew violations [lindex $before 3], capacitance violations [lindex $before 4]"
puts $report "after repair:  setup slow WNS [scene_slack slow max] ps (TNS [scene_tns slow max] ps), hold slow WNS [scene_slack slow min] ps, fast WNS [scene_slack fast min] ps, slew violations [sta::max_slew_violation_count], capacitance violations [sta::max_capacitance_violation_count]"
close $report

# Detailed routing starts only from a route that nearly meets timing, since
# the router takes most of the flow's time and repair after it is costly.
set setup [scene_slack slow max]
set hold [expr {min([scene_slack slow min], [scene_slack fast min])}]
if {$setup < -20 || $hold < 0} {
  write_db $build/5_1_grt_failed.odb
  error "global route: setup WNS $setup ps or hold WNS $hold ps too far from met for detailed routing"
}
write_db $build/5_1_grt.odb
write_stage_report $build/5_1_grt_paths.rpt grt
