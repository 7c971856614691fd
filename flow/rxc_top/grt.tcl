source [file dirname [info script]]/load.tcl
source [file dirname [info script]]/clocks.tcl
set ::clock_tree_built 1
load_top $top_build/5_cts.odb

set block [ord::get_db_block]

# partitions' pins onto the M5 tracks
# The router finds no access point on a partition pin half a track off the
# top's grid (DRT-0073), so each partition is moved by its pins' remainder.
set m5_grid [$block findTrackGrid [[[ord::get_db] getTech] findLayer M5]]
lassign [$m5_grid getGridX] first second
set pitch [expr {$second - $first}]
foreach lane [insts_of rxc_lane] {
  set box [[$lane findITerm core_clk] getBBox]
  set centre [expr {([$box xMin] + [$box xMax]) / 2}]
  set off [expr {($centre - $first) % $pitch}]
  if {$off != 0} {
    lassign [$lane getLocation] x y
    set shift [expr {$off > $pitch / 2 ? $pitch - $off : -$off}]
    $lane setPlacementStatus PLACED
    $lane setLocation [expr {$x + $shift}] $y
    $lane setPlacementStatus FIRM
    puts "global route: [$lane getName] moved by $shift dbu onto the M5 tracks"
  }
}
check_macros_or_fail

set_routing_layers -signal M2-M7 -clock M4-M7
# At 0.25, as in placement, the router needed 28 minutes of extra iterations
# to clear its overflow, and at 0.15 seven.
set_global_routing_layer_adjustment M2-M7 0.15

# global route, which stops with an error on any overflow
global_route -congestion_iterations 100 -congestion_report_file $top_build/5_1_grt_congestion.rpt -verbose
estimate_parasitics -global_routing
set report $top_build/5_1_grt.rpt
close [open $report w]
write_timing_report $report "func, after global route, before repair" 10
report_checks -path_delay max -scenes slow -group_path_count 5 -sort_by_slack \
  -format full_clock_expanded -fields {fanout capacitance slew} -digits 1 >> $report
set before [list [scene_slack slow max] [scene_slack slow min] [scene_slack fast min] \
  [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
puts "global route: setup slow [lindex $before 0] ps, hold slow [lindex $before 1] ps, fast [lindex $before 2] ps, slew violations [lindex $before 3], capacitance violations [lindex $before 4]"

# the routed but unrepaired database, for reading the routes only
write_db $top_build/5_1_grt_unrepaired.odb

# Repair on the global routes' parasitics, as the stock flow orders it: the
# resizer works outside the router's incremental mode, which is opened only
# around each legalisation, and the nets that moved are routed again.
# With the channel above the partitions at 4.32 um this broke: inside that
# mode the router stopped on an edge usage of 65535 (GRT-0228, top-grt-1),
# and after an incremental or a whole second route the slow corner read
# -4953 ps and -4148 ps (top-grt-2, top-grt-3), the router clearing
# overflow by long detours. With the channel at 21.6 um the first route
# needs one extra iteration, and on the placement of run top-route-4 this
# order read -37.5 ps after repair, where repair on the first routes alone
# read -22.9 ps on its own estimate and -116.2 ps once routed afresh.
proc legalise_and_reroute {} {
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -congestion_report_file $::top_build/5_1_grt_incremental.rpt
  estimate_parasitics -global_routing
  puts "global route again: setup slow [scene_slack slow max] ps, hold slow [scene_slack slow min] ps, fast [scene_slack fast min] ps"
}
set held [get_ports {scan_en scan_mode}]
unset_case_analysis $held
repair_design -slew_margin 20 -max_wire_length $max_wire_length
set_case_analysis 0 $held
legalise_and_reroute
# Extracted setup came 25.2 ps below this estimate on run top-route-7
# (-14.0 ps here, -39.2 ps extracted), so repair aims that much above zero.
repair_timing -setup -repair_tns 100 -setup_margin 25
legalise_and_reroute
# a second round on the rerouted nets
repair_timing -setup -repair_tns 100 -setup_margin 25
legalise_and_reroute
repair_hold_with_delay_cells 10
legalise_and_reroute
optimize_mirroring
check_placement -verbose
global_connect
check_supplies_or_fail {VDD VSS}
check_macros_or_fail
estimate_parasitics -global_routing

set file [open $report a]
puts $file "\nbefore repair: setup slow WNS [lindex $before 0] ps, hold slow WNS [lindex $before 1] ps, fast WNS [lindex $before 2] ps, slew violations [lindex $before 3], capacitance violations [lindex $before 4]"
puts $file "after repair:  setup slow WNS [scene_slack slow max] ps (TNS [scene_tns slow max] ps), hold slow WNS [scene_slack slow min] ps, fast WNS [scene_slack fast min] ps, slew violations [sta::max_slew_violation_count], capacitance violations [sta::max_capacitance_violation_count]"
close $file
write_clock_report $report "clock tree, after global route"
write_timing_report $report "func, after global route and repair" 10

# Detailed routing starts only from a route that nearly meets timing, or
# with ROUTE_ANYWAY=1 for a first pass whose misses are recorded.
set setup [scene_slack slow max]
set hold [expr {min([scene_slack slow min], [scene_slack fast min])}]
if {($setup < -30 || $hold < -10) && ![info exists ::env(ROUTE_ANYWAY)]} {
  write_db $top_build/5_1_grt_failed.odb
  error "global route: setup WNS $setup ps or hold WNS $hold ps too far from met for detailed routing"
}
write_db $top_build/5_1_grt.odb
