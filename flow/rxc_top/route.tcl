source [file dirname [info script]]/load.tcl
source [file dirname [info script]]/clocks.tcl
set ::clock_tree_built 1
load_top $top_build/5_2_grt_shift.odb

set_routing_layers -signal M2-M7 -clock M4-M7
set report $top_build/5_route.rpt
close [open $report w]

# The shift hold stage leaves its global routes in the database as guides.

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
