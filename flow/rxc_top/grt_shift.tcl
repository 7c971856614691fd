source [file dirname [info script]]/load.tcl
source [file dirname [info script]]/clocks.tcl

# Hold repair in shift, before detailed routing, in a session of its own,
# since a session holds one mode's constraints and the global-route stage
# repairs in func. In shift the partitions' lane chains leave through
# scan_out straight from their lane_rclk pins, which take scan_clk at the
# port, while the port budget counts from the mean arrival of scan_clk at
# the registers, about 590 ps later; scan inputs into the partitions miss
# hold as well (run signoff-top-1: -516.3 ps output hold, -74.2 ps hold).
# Setup in shift has microseconds to give.
set ::clock_tree_built 1
read_asap7_libraries $top_vts {slow fast}
foreach corner {slow fast} {
  read_liberty -corner $corner $::env(LANE_ABSTRACT)/rxc_lane_$corner.lib
  foreach memory $top_memories {
    read_liberty -corner $corner $::env(FLOW_HOME)/platforms/asap7/lib/NLDM/$memory.lib
  }
}
read_db $top_build/5_1_grt.odb
set_asap7_dont_use
set_asap7_wire_rc
read_sdc_strictly $top_flow/shift.sdc

# the global route again, with the global-route stage's settings, for its
# parasitics and for the incremental reroute after repair
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.15
global_route -congestion_iterations 100 -congestion_report_file $top_build/5_2_grt_shift_congestion.rpt
estimate_parasitics -global_routing

set report $top_build/5_2_grt_shift.rpt
close [open $report w]
write_timing_report $report "shift, after global route, before hold repair" 10
report_checks -path_delay min -scenes {slow fast} -group_path_count 5 -sort_by_slack \
  -format full_clock_expanded -fields {fanout capacitance slew} -digits 1 >> $report
set before "hold slow WNS [scene_slack slow min] ps, fast WNS [scene_slack fast min] ps, setup slow WNS [scene_slack slow max] ps"
puts "shift: before repair, $before"

# The nets whose func setup slack can't pay for a delay cell (written by
# func_critical.tcl from the same database) are dont_touch during the
# repair, so that it delays the branches that func can spare.
set block [ord::get_db_block]
set held {}
set file [open $::env(FUNC_CRITICAL)]
foreach line [split [read $file] "\n"] {
  if {$line eq "" || [string index $line 0] eq "#"} {
    continue
  }
  set net [$block findNet $line]
  if {$net eq "NULL"} {
    error "shift: func critical net $line is not in the database"
  }
  lappend held $net
}
close $file
if {![llength $held]} {
  error "shift: the list of func critical nets is empty"
}
foreach net $held {
  $net setDoNotTouch 1
}
puts "shift: [llength $held] func critical nets held during hold repair"

# Two rounds: the reroute after the first moves some nets, and on run
# top-route-8's route the first round alone left -4.7 ps at the fast corner
# (100 delay cells for 103 endpoints).
foreach round {1 2} {
  global_route -start_incremental
  repair_hold_with_delay_cells 10
  repair_design -slew_margin 20 -max_wire_length $max_wire_length
  detailed_placement
  global_route -end_incremental -congestion_report_file $top_build/5_2_grt_shift_incremental.rpt
  estimate_parasitics -global_routing
  puts "shift: round $round, hold slow WNS [scene_slack slow min] ps, fast WNS [scene_slack fast min] ps"
}
foreach net $held {
  $net setDoNotTouch 0
}
optimize_mirroring
check_placement -verbose
global_connect
check_supplies_or_fail {VDD VSS}
check_macros_or_fail

set after "hold slow WNS [scene_slack slow min] ps, fast WNS [scene_slack fast min] ps, setup slow WNS [scene_slack slow max] ps"
puts "shift: after repair, $after"
set file [open $report a]
puts $file "\nbefore hold repair: $before"
puts $file "after hold repair:  $after"
close $file
write_timing_report $report "shift, after global route and hold repair" 10
# A miss of up to 15 ps is left to the ECO round's shift steps, which repair
# on sign-off's parasitics, since the estimate moves that much by itself: on
# run make-signoff-10 the repair left -7.3 ps at the fast corner from
# res_ready into u_result.header_sent_q on its incremental global route, on
# nets that func setup holds, where a fresh global route of the same
# database read +7.9 ps; on run top-route-11 detailed routing took the fast
# corner's shift hold from +2.9 ps to -11.4 ps.
set tolerance -15.0
if {[scene_slack slow min] < $tolerance || [scene_slack fast min] < $tolerance} {
  write_db $top_build/5_2_grt_shift_failed.odb
  error "shift: hold still missed after repair"
}
if {[scene_slack slow min] < 0 || [scene_slack fast min] < 0} {
  puts "shift: hold missed by less than [expr {-$tolerance}] ps, left to the ECO round"
}
write_db $top_build/5_2_grt_shift.odb
