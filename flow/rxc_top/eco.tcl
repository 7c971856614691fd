source [file dirname [info script]]/load.tcl
source [file dirname [info script]]/clocks.tcl

# The ECO round on the routed top, in two sessions, since a session holds
# one mode's constraints. It is not part of the default chain: a detailed
# route after it took the whole top again (its first iteration ran 95
# minutes on four threads on run top-route-4's layout, 20,342 markers),
# since the global route that legalisation opens reroutes every net. The
# shift hold repair that it carries runs before detailed routing instead
# (grt_shift.tcl). The final stage takes its result with TOP_ROUTED=5_eco.
#   TOP_ECO_STEP=func   reads the routed database and its extraction
#                       (extract.tcl, a session of its own), repairs slew,
#                       setup and hold in func, legalises, takes the wires
#                       off every changed net and writes TOP_ECO_OUT.
#   TOP_ECO_STEP=shift  reads that database, repairs hold in shift on the
#                       placement's estimate, takes the wires off the nets
#                       that it changed, and routes all changed nets in
#                       detail, once for both modes.
# The final stage then reports both modes on a fresh extraction.
set ::clock_tree_built 1
set step $::env(TOP_ECO_STEP)
set input $top_build/$::env(TOP_ECO_IN).odb
set output $::env(TOP_ECO_OUT)

read_asap7_libraries $top_vts {slow fast}
foreach corner {slow fast} {
  read_liberty -corner $corner $::env(LANE_ABSTRACT)/rxc_lane_$corner.lib
  foreach memory $top_memories {
    read_liberty -corner $corner $::env(FLOW_HOME)/platforms/asap7/lib/NLDM/$memory.lib
  }
}
read_db $input
set_asap7_dont_use
set_asap7_wire_rc
read_sdc_strictly $top_flow/$step.sdc
set_routing_layers -signal M2-M7 -clock M4-M7

if {$step eq "func"} {
  # the routed database's extraction, with one rule set for every corner
  # as the final stage makes it
  foreach corner {slow fast} {
    read_spef -corner $corner $top_build/${output}.spef
  }
} else {
  # The func step's changed nets have no wires and no extraction, so
  # shift is judged on the placement's estimate for every net. Its misses
  # lie on the scan ports' short nets, and the margin below covers the
  # estimate's error there.
  estimate_parasitics -placement
}

set report $top_build/$output.rpt
close [open $report w]
write_timing_report $report "$step: before the ECO step ([expr {$step eq "func" ? "extracted" : "placement estimate"}])" 10
report_checks -path_delay min -scenes {slow fast} -group_path_count 5 -sort_by_slack \
  -format full_clock_expanded -fields {fanout capacitance slew} -digits 1 >> $report
proc figures {} {
  return [format "setup slow WNS %s ps, hold slow WNS %s ps, fast WNS %s ps, slew violations %d, capacitance violations %d" \
    [scene_slack slow max] [scene_slack slow min] [scene_slack fast min] \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
}
set before [figures]
puts "eco $step: before, $before"

set block [ord::get_db_block]
set cells {}
foreach inst [$block getInsts] {
  dict set cells [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}

global_route -start_incremental
if {$step eq "func"} {
  # Slew first (37 pins over the limit in run signoff-top-1), then setup,
  # then hold. The held scan controls are freed for repair_design, as in
  # the global-route stage, so that their trees are sized as well.
  set held [get_ports {scan_en scan_mode}]
  unset_case_analysis $held
  repair_design -slew_margin 10
  set_case_analysis 0 $held
  repair_timing -setup -repair_tns 100
  repair_hold_with_delay_cells 10
} else {
  # In shift the partitions' lane chains leave through scan_out straight
  # from their lane_rclk pins, which take scan_clk at the port, while the
  # port budget counts from the mean arrival of scan_clk at the registers,
  # about 590 ps later (run signoff-top-1): hold is repaired with delay
  # cells, and setup in shift has microseconds to give.
  repair_hold_with_delay_cells 20
}
detailed_placement
check_placement -verbose

# Nets of new, moved or resized cells lose their wires, so that the router
# takes them again.
set changed {}
set moved 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $cells $name] && [dict get $cells $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} {
    continue
  }
  incr moved
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set changed [$net getName] $net
    }
  }
}
dict for {name net} $changed {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "eco $step: $moved cells new, moved or resized, [dict size $changed] nets to route again"
global_route -end_incremental -congestion_report_file $top_build/${output}_congestion.rpt
global_connect
check_supplies_or_fail {VDD VSS}
check_macros_or_fail
estimate_parasitics -placement
set after [figures]
puts "eco $step: after, on the placement's estimate, $after"
set file [open $report a]
puts $file "\neco step $step: $moved cells new, moved or resized, [dict size $changed] nets to route again"
puts $file "before: $before"
puts $file "after, on the placement's estimate: $after"
close $file
write_timing_report $report "$step: after the ECO step (placement estimate)" 10

if {$step eq "func"} {
  write_db $top_build/$output.odb
} else {
  # detailed route of every changed net of both steps
  set violations $top_build/${output}_drc.rpt
  detailed_route -output_drc $violations -droute_end_iter 64 -verbose 1
  if {![file exists $violations]} {
    error "eco: the router wrote no violation report"
  }
  set file [open $violations]
  set markers [regexp -all -line {^\s*violation type:} [read $file]]
  close $file
  global_connect
  check_supplies_or_fail {VDD VSS}
  set file [open $report a]
  puts $file "\ndetailed route: $markers violation markers"
  close $file
  puts "eco: detailed route, $markers violation markers"
  if {$markers != 0} {
    write_db $top_build/${output}_failed.odb
    error "eco: $markers violation markers after the detailed route"
  }
  write_db $top_build/$output.odb
}
