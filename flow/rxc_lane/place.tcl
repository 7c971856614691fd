set flow [file dirname [file normalize [info script]]]
set build $::env(LANE_BUILD)
foreach part {views strict_sdc scan checks reports} {
  source $flow/../common/$part.tcl
}

load_asap7_design {LVT RVT SLVT} {slow fast} $build/3_pdn.odb
read_sdc_strictly $flow/func.sdc
set block [ord::get_db_block]
set_routing_layers -signal M2-M6 -clock M4-M6
set_global_routing_layer_adjustment M2-M6 0.25

# scan enable tree
# Every scan flop's SE hangs on scan_en, and repair_design leaves a net
# that a port drives alone, so a buffer goes in here. It must exist before
# global placement, whose repair keeps a list of drivers that a later
# insert_buffer does not join.
set scan_en_pin [[[ord::get_db_block] findBTerm scan_en] getBBox]
insert_buffer -net scan_en -buffer_cell BUFx4_ASAP7_75t_L -buffer_name scan_en_root \
  -location [list [ord::dbu_to_microns [$scan_en_pin xCenter]] [ord::dbu_to_microns [expr {[$scan_en_pin yCenter] - 2000}]]]

# global placement
global_placement -density 0.70 -timing_driven -routability_driven
write_db $build/4_1_global.odb

# scan chains
# Chain 0 takes the lane clock flops, chains 1 to 3 the core clock flops,
# split west to east. Each synchronizer's first stage is followed by its
# second stage.
set domain_of {}
foreach clock {lane_rclk core_clk} {
  foreach cell [all_registers -clock $clock -cells] {
    dict set domain_of [[sta::sta_to_db_inst $cell] getName] $clock
  }
}
set lane_units {}
set core_units {}
foreach unit [scan_units [scan_flops] $domain_of] {
  set name [[lindex $unit 0] getName]
  if {![dict exists $domain_of $name]} {
    error "scan: $name is clocked by neither lane_rclk nor core_clk"
  }
  if {[dict get $domain_of $name] eq "lane_rclk"} {
    lappend lane_units $unit
  } else {
    lappend core_units $unit
  }
}
set band_height [ord::microns_to_dbu 2.7]
set chains [list [order_units_north_loop $lane_units $band_height]]
foreach group [split_units_by_x $core_units 3] {
  lappend chains [order_units_north_loop $group $band_height]
}
set first_stages {}
foreach unit [concat $lane_units $core_units] {
  if {[llength $unit] == 2} {
    lappend first_stages [[lindex $unit 0] getName]
  }
}
set index 0
foreach chain $chains {
  if {[[lindex $chain end] getName] in $first_stages} {
    error "scan: chain $index ends on synchronizer first stage [[lindex $chain end] getName]"
  }
  stitch_scan_chain "scan_in\[$index\]" "scan_out\[$index\]" $chain
  puts "scan: chain $index has [llength $chain] flops"
  incr index
}
puts "scan: [llength $first_stages] synchronizer first stages, each followed by its second stage"

# repair at the slow corner
# repair_design leaves a net that case analysis holds, so scan_en is
# freed while it runs.
estimate_parasitics -placement
unset_case_analysis [get_ports scan_en]
puts "repair: [sta::max_slew_violation_count] pins over their slew limit"
repair_design
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -repair_tns 100
detailed_placement
optimize_mirroring
global_connect
puts "repair: [sta::max_slew_violation_count] pins over their slew limit"

write_db $build/4_place.odb
estimate_parasitics -placement
write_stage_report $build/4_place.rpt place 10

# checks
# These come after repair, because repair_design no longer sees the freed
# scan_en net once check_setup or find_timing_paths has run.
check_constraints_or_fail $build/4_place_check_setup.txt {core_rst_n lane_rst_n scan_clk}
check_clock_crossings_or_fail {lane_rclk core_clk}
check_placement -verbose
check_macros_or_fail
check_supplies_or_fail {VDD VSS}

# congestion, from a global route that is not kept
global_route -congestion_report_file $build/4_place_congestion.rpt -allow_congestion -verbose
