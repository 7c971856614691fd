source [file dirname [info script]]/load.tcl

# Detailed route of the flat-timing ECO round: the nets that its steps
# changed have no wires and are routed on their incremental global route.
#
# On the ECO round of run top-eco-1 the router twice stopped with DRT-1231
# (a pin without access point) on scan nets that no step had touched, next
# to new cells. The router's own advice on such a stop is to take the wires
# off the named pin's net too and route again; this script does that, for
# at most three stops, each logged, before it gives up.
set input $top_build/$::env(TOP_FLAT_IN).odb
set output $::env(TOP_FLAT_OUT)
read_db $input
set_routing_layers -signal M2-M7 -clock M4-M7
set block [ord::get_db_block]

set violations $top_build/${output}_drc.rpt
set retaken {}
for {set attempt 1} {1} {incr attempt} {
  file delete $violations
  if {![catch {detailed_route -output_drc $violations -droute_end_iter 64 -verbose 1} message]} {
    break
  }
  if {$attempt > 3 || ![regexp {Pin (\S+) does not have access point} $message -> escaped]} {
    error "eco flat route: detailed route stopped: $message"
  }
  set pin [string map {\\ {}} $escaped]
  set slash [string last / $pin]
  set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
  if {$inst eq "NULL"} {
    error "eco flat route: DRT-1231 names $pin, whose instance is not in the block"
  }
  set iterm [$inst findITerm [string range $pin [expr {$slash + 1}] end]]
  set net [expr {$iterm eq "NULL" ? "NULL" : [$iterm getNet]}]
  if {$net eq "NULL"} {
    error "eco flat route: DRT-1231 names $pin, which has no net"
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  lappend retaken [$net getName]
  puts "eco flat route: attempt $attempt stopped with DRT-1231 at $pin; wires taken off [$net getName], routing again"
}
if {![file exists $violations]} {
  error "eco flat route: the router wrote no violation report"
}
set file [open $violations]
set markers [regexp -all -line {^\s*violation type:} [read $file]]
close $file
global_connect
check_supplies_or_fail {VDD VSS}
set file [open $top_build/$output.rpt w]
puts $file "eco flat route: $attempt attempts, wires also taken off [llength $retaken] nets after DRT-1231 ([join $retaken {, }]); $markers violation markers"
close $file
puts "eco flat route: detailed route, $markers violation markers"
if {$markers != 0} {
  write_db $top_build/${output}_failed.odb
  error "eco flat route: $markers violation markers after the detailed route"
}
write_db $top_build/$output.odb
