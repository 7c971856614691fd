set flow [file dirname [file normalize [info script]]]
set build $::env(LANE_BUILD)
foreach part {views strict_sdc checks reports} {
  source $flow/../common/$part.tcl
}

load_asap7_design {LVT RVT SLVT} {slow fast} $build/5_1_grt.odb
set ::clock_tree_built 1
read_sdc_strictly $flow/func.sdc
set_routing_layers -signal M2-M6 -clock M4-M6

# detailed route
detailed_route -output_drc $build/5_route_drc.rpt -droute_end_iter 64 -verbose 1
write_db $build/5_route.odb

# markers left by the router
set markers 0
set file [open $build/5_route_drc.rpt]
foreach line [split [read $file] "\n"] {
  if {[string match "violation type:*" [string trim $line]]} {
    incr markers
  }
}
close $file
set report [open $build/5_route.rpt w]
puts $report "detailed route: $markers markers"
close $report
puts "detailed route: $markers markers"
