source [file dirname [info script]]/load.tcl

# The detailed route of the ECO round (the last step of the round that
# eco.tcl's repair steps make): every net that a repair step changed lost its
# wires there, and the router takes them again here. The nets that
# TOP_ECO_ROUTE_NETS lists lose their wires as well, before the route:
# - nets on which the router stopped with DRT-1231 (a pin without access
#   point) in an earlier route of the same repair, although neither their
#   cells nor their wires had changed. On the ECO round on run top-route-11,
#   the route stopped so in its third iteration, 48 minutes in, at
#   u_coef_store.g_bank[1].bank_q[18]$_DFF_P_/SI (net _02934_). A
#   pin_access session on the repaired database gave that pin the same
#   preferred access point as the routed database holds, and every pin one.
# - nets whose wires meet a pin at another access point than the pin's
#   preferred one after a fresh pin_access on the repaired database (two
#   nets there).
# - a line '*' takes the wires off every signal and clock net, so that the
#   router routes the whole top again on the repaired global route's guides.
#   With the first net listed, the route stopped so again, in the same
#   iteration, at the next register of the same scan chain
#   (u_coef_store.g_bank[1].bank_q[21]$_DFF_P_/SI). Both pins are SI pins of
#   SDFHx1, whose layout has M2 shapes, as have the D, SE and SI pins of every
#   one of the top's 4,567 SDFHx1 registers (6,685 routed nets), so listing
#   nets pin by pin could take a route of 48 minutes each; the route stage
#   routed the same guides from no wires without that error.
set input $top_build/$::env(TOP_ECO_IN).odb
set output $::env(TOP_ECO_OUT)
read_db $input
set_routing_layers -signal M2-M7 -clock M4-M7

set block [ord::get_db_block]
set file [open $::env(TOP_ECO_ROUTE_NETS)]
set destroyed 0
foreach line [split [read $file] \n] {
  set name [lindex [regsub {#.*} $line {}] 0]
  if {$name eq ""} {
    continue
  }
  if {$name eq "*"} {
    foreach net [$block getNets] {
      if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
        continue
      }
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr destroyed
      }
    }
    continue
  }
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "eco route: no net $name in [file tail $input]"
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
close $file
puts "eco route: wires taken off $destroyed nets"

set violations $top_build/${output}_drc.rpt
file delete $violations
detailed_route -output_drc $violations -droute_end_iter 64 -verbose 1
if {![file exists $violations]} {
  error "eco route: the router wrote no violation report"
}
set file [open $violations]
set markers [regexp -all -line {^\s*violation type:} [read $file]]
close $file
global_connect
check_supplies_or_fail {VDD VSS}
set file [open $top_build/$output.rpt w]
puts $file "eco route: wires taken off $destroyed nets besides the changed ones; detailed route, $markers violation markers"
close $file
puts "eco route: detailed route, $markers violation markers"
if {$markers != 0} {
  write_db $top_build/${output}_failed.odb
  error "eco route: $markers violation markers after the detailed route"
}
write_db $top_build/$output.odb
