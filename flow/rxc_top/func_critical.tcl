source [file dirname [info script]]/load.tcl
source [file dirname [info script]]/clocks.tcl

# The nets that the shift hold repair must leave alone, found in func.
# A session holds one mode's constraints, so the shift stage cannot see
# what a delay cell costs func setup. On run top-route-10 its repair put a
# 129 ps cell on the port net of res_ready, shared by the func paths into
# the result FIFO's counters, and func setup fell from -93.5 ps to
# -135.1 ps at global route (run top-route-9 read -121.8 ps routed, on the
# same cause). This session writes each net whose worst func setup slack
# at the slow corner is below the slowest delay cell's delay; the shift
# stage makes them dont_touch while it repairs, so its cells go onto the
# branches that func can spare.
set ::clock_tree_built 1
load_top $top_build/5_1_grt.odb

# the global route with the global-route stage's settings, for its parasitics
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.15
global_route -congestion_iterations 100
estimate_parasitics -global_routing

# HB4xp67, the largest delay cell that the repair may use, takes 129 ps at
# the slow corner on run top-route-10
set limit 130

# the lower of two slacks, where an unconstrained pin gives none
proc lower_slack {worst slack} {
  if {![string is double -strict $slack] || $slack > 1e20} {
    return $worst
  }
  if {$worst eq "" || $slack < $worst} {
    return $slack
  }
  return $worst
}
set critical {}
set block [ord::get_db_block]
foreach net [$block getNets] {
  set type [$net getSigType]
  if {$type eq "POWER" || $type eq "GROUND" || $type eq "CLOCK"} {
    continue
  }
  set name [$net getName]
  set sta_net [get_nets -quiet $name]
  if {$sta_net eq ""} {
    error "func critical nets: $name has no timing net"
  }
  set worst ""
  foreach pin [get_pins -quiet -of_objects $sta_net -filter "direction == output"] {
    set worst [lower_slack $worst [get_property $pin slack_max]]
  }
  foreach port [get_ports -quiet -of_objects $sta_net -filter "direction == input"] {
    set worst [lower_slack $worst [get_property $port slack_max]]
  }
  if {$worst ne "" && $worst < $limit} {
    lappend critical $name
  }
}
set path $::env(FUNC_CRITICAL)
set file [open $path w]
puts $file "# nets with func setup slack below $limit ps at the slow corner, written by flow/rxc_top/func_critical.tcl"
puts $file "# func setup after global route: slow WNS [scene_slack slow max] ps"
foreach name [lsort $critical] {
  puts $file $name
}
close $file
puts "func critical nets: [llength $critical] below $limit ps, func setup slow WNS [scene_slack slow max] ps"
