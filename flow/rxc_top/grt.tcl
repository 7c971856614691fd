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

# Repair on the global routes' parasitics, in this session without routing
# again. The router's second pass in one session broke three times here:
# run top-grt-1 had repair_timing inside its incremental mode, and the router
# stopped on an edge usage of 65535 (GRT-0228), an underflow; run top-grt-2
# opened that mode only around legalisation, as the stock flow does, and
# after its reroute the slow corner read a setup slack of -4953 ps, against
# -262 before; run top-grt-3 routed the whole design again instead, which
# took 25 minutes in place of 6 and read -4148 ps. The routing stage routes
# the repaired placement afresh in a session of its own, and judges it there.
# Nets that the repair changes keep the estimate of their old routes.
# The scan inputs' case is lifted for repair_design as in the tree stage.
set held [get_ports {scan_en scan_mode}]
unset_case_analysis $held
repair_design -slew_margin 10
set_case_analysis 0 $held
repair_timing -setup -repair_tns 100
repair_hold_with_delay_cells 10
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
check_supplies_or_fail {VDD VSS}
check_macros_or_fail
estimate_parasitics -global_routing

set file [open $report a]
puts $file "\nbefore repair: setup slow WNS [lindex $before 0] ps, hold slow WNS [lindex $before 1] ps, fast WNS [lindex $before 2] ps, slew violations [lindex $before 3], capacitance violations [lindex $before 4]"
puts $file "after repair, on the old routes' estimate:  setup slow WNS [scene_slack slow max] ps (TNS [scene_tns slow max] ps), hold slow WNS [scene_slack slow min] ps, fast WNS [scene_slack fast min] ps, slew violations [sta::max_slew_violation_count], capacitance violations [sta::max_capacitance_violation_count]"
close $file
write_clock_report $report "clock tree, after global route"
write_timing_report $report "func, after global route and repair" 10

write_db $top_build/5_1_grt.odb
