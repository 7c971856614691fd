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
    puts "route: [$lane getName] moved by $shift dbu onto the M5 tracks"
  }
}
check_macros_or_fail

set_routing_layers -signal M2-M7 -clock M4-M7
# At 0.25, as in placement, the router needed 28 minutes of extra iterations
# to clear its overflow, and at 0.15 seven.
set_global_routing_layer_adjustment M2-M7 0.15

# global route, which stops with an error on any overflow
global_route -congestion_iterations 100 -congestion_report_file $top_build/5_route_congestion.rpt -verbose
estimate_parasitics -global_routing
set report $top_build/5_route.rpt
close [open $report w]
write_timing_report $report "func, after global route" 10

# No repair here: the global routes' estimate read setup 1.3 ns worse than
# placement did, on paths that the placement estimate had met, so the
# timing is judged on the extracted layout instead.

# detailed route
set violations $top_build/5_route_drc.rpt
detailed_route -output_drc $violations -verbose 1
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
