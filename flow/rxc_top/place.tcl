source [file dirname [info script]]/load.tcl
load_top $top_build/3_pdn.odb

set block [ord::get_db_block]
set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25

# global placement, the north pins placed between its two passes within
# the regions that the floorplan gave them
set density 0.65
global_placement -skip_io -density $density
place_pins -hor_layers M4 -ver_layers M5
global_placement -density $density -timing_driven -routability_driven

# scan chains
# The top's own flops are all on the core clock. Chain 16 takes the west
# half of them, chain 17 the east half, each from and back to the north edge.
set core_flops {}
foreach cell [all_registers -clock core_clk -cells] {
  dict set core_flops [[sta::sta_to_db_inst $cell] getName] core_clk
}
set units [scan_units [scan_flops] $core_flops]
foreach unit $units {
  foreach flop $unit {
    if {![dict exists $core_flops [$flop getName]]} {
      error "scan: [$flop getName] is not clocked by core_clk"
    }
  }
}
set band_height [ord::microns_to_dbu 2.7]
set index 16
foreach group [split_units_by_x $units 2] {
  set chain [order_units_north_loop $group $band_height]
  stitch_scan_chain "scan_in\[$index\]" "scan_out\[$index\]" $chain
  puts "scan: chain $index has [llength $chain] flops"
  incr index
}
# The resets are bounded by set_max_delay. The partition's view checks only
# their release at its reset pins, so their assertion is left unconstrained
# there, as it is asynchronous. scan_clk has no clock in func.
check_top_constraints_or_fail $top_build/4_place_check_setup.txt \
  {core_rst_n lane_rst_n* scan_clk} {u_lane*/core_rst_n u_lane*/lane_rst_n}

# repair at the slow corner
# Case analysis holds scan_en and scan_mode, so the repair would leave the
# 4,700 scan flop loads on one net and the long scan_mode net unbuffered. The
# case is lifted while ports and fanout are buffered.
estimate_parasitics -placement
set held [get_ports {scan_en scan_mode}]
unset_case_analysis $held
buffer_ports
# a 10% slew margin leaves room for legalization
repair_design -slew_margin 10
set_case_analysis 0 $held
repair_timing -setup -repair_tns 100
# timing repair resizes buffers that the placer added, so slews are checked again
repair_design -slew_margin 10
detailed_placement
optimize_mirroring
check_placement -verbose
check_macros_or_fail
global_connect
check_supplies_or_fail {VDD VSS}

write_db $top_build/4_place.odb
estimate_parasitics -placement
write_top_report 4_place 10

# the planned critical paths: corner-turn read and coefficient broadcast
foreach {label pins} {
  "corner-turn read into the partitions" {u_lane*/mx_a[*] u_lane*/mx_b[*]}
  "coefficient broadcast into the partitions" {u_lane*/mx_coef[*]}
  "coefficient memory read" {u_coef_store.g_bank*.bank_q*/D}
} {
  set file [open $top_build/4_place.rpt a]
  puts $file "\n$label"
  close $file
  report_checks -to [get_pins $pins] -path_delay max -scenes slow -format full \
    -fields {fanout capacitance slew} -digits 1 >> $top_build/4_place.rpt
}

# congestion, from a global route that is not kept
global_route -congestion_report_file $top_build/4_place_congestion.rpt -allow_congestion -verbose
