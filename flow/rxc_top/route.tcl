source [file dirname [info script]]/load.tcl
source [file dirname [info script]]/clocks.tcl
set ::clock_tree_built 1
load_top $top_build/5_1_grt.odb

set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.15
set report $top_build/5_route.rpt
close [open $report w]

# global route of the repaired placement, the first in this session (see
# grt.tcl for why), and the timing on it
global_route -congestion_iterations 100 -congestion_report_file $top_build/5_route_congestion.rpt -verbose
estimate_parasitics -global_routing
write_clock_report $report "clock tree, after the second global route"
write_timing_report $report "func, after the second global route" 10
report_checks -path_delay max -scenes slow -group_path_count 5 -sort_by_slack \
  -format full_clock_expanded -fields {fanout capacitance slew} -digits 1 >> $report
set setup [scene_slack slow max]
set hold [expr {min([scene_slack slow min], [scene_slack fast min])}]
puts "global route: setup slow $setup ps, hold $hold ps"
# Detailed routing starts only from a route that nearly meets timing, or
# with ROUTE_ANYWAY=1 for a first pass whose misses are recorded.
if {($setup < -30 || $hold < -10) && ![info exists ::env(ROUTE_ANYWAY)]} {
  error "global route: setup WNS $setup ps or hold WNS $hold ps too far from met for detailed routing"
}

# detailed route
set violations $top_build/5_route_drc.rpt
detailed_route -output_drc $violations -droute_end_iter 64 -verbose 1
if {![file exists $violations]} {
  error "route: the router wrote no violation report"
}
set file [open $violations]
set markers [regexp -all -line {^\s*violation type:} [read $file]]
close $file
set file [open $report a]
puts $file "\ndetailed route: $markers violation markers"
close $file
puts "route: $markers violation markers"

global_connect
check_supplies_or_fail {VDD VSS}
write_db $top_build/5_route.odb
