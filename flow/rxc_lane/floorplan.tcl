set flow [file dirname [file normalize [info script]]]
set build $::env(LANE_BUILD)
foreach part {views strict_sdc scan checks reports} {
  source $flow/../common/$part.tcl
}

load_asap7_design {LVT RVT SLVT} {slow fast} $build/1_synth.odb
read_sdc_strictly $flow/func.sdc
set block [ord::get_db_block]
set db [ord::get_db]

# size
# The core is sized on the scan netlist's area, each flop counted as its
# scan twin, so that 58% holds once the flops are swapped below.
set area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set twin [scan_twin_name [$master getName]]
  if {$twin ne ""} {
    set master [$db findMaster $twin]
  }
  set area [expr {$area + [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
}
set utilization 0.58
set margin 1.08
set row_height 0.27
set needed [expr {$area / $utilization}]
set height [expr {(6 * $margin + sqrt(36 * $margin ** 2 - 8 * (4 * $margin ** 2 - $needed))) / 4}]
set height [expr {ceil($height / $row_height - 1e-9) * $row_height}]
set width [expr {2 * $height}]
puts [format "size: scan netlist %.1f um2, die %.2f x %.2f um" $area $width $height]

# die, core and rows
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $width $height] \
  -core_area [list $margin $margin [expr {$width - $margin}] [expr {$height - $margin}]]
source $::env(FLOW_HOME)/platforms/asap7/openRoad/make_tracks.tcl

# M6 bands for the top's buses
# A third of the M6 tracks (horizontal, 64 nm pitch from 16 nm) is kept free
# in bands across the whole width, one at the top of each period of about
# 9 um. Routing blockages keep the partition's own wires and straps out.
set track_pitch 0.064
set track_offset 0.016
set tracks [expr {int(floor(($height - $track_offset) / $track_pitch)) + 1}]
set periods [expr {max(1, round($height / 9.0))}]
set period_tracks [expr {$tracks / $periods}]
set band_tracks [expr {($period_tracks + 2) / 3}]
while {$periods * $band_tracks * 3 < $tracks} {
  incr band_tracks
}
set m6 [[$db getTech] findLayer M6]
for {set period 0} {$period < $periods} {incr period} {
  set first [expr {($period + 1) * $period_tracks - $band_tracks}]
  set last [expr {($period + 1) * $period_tracks - 1}]
  set bottom [expr {$track_offset + $first * $track_pitch - $track_pitch / 2}]
  set top [expr {$track_offset + $last * $track_pitch + $track_pitch / 2}]
  odb::dbObstruction_create $block $m6 0 [ord::microns_to_dbu $bottom] \
    [ord::microns_to_dbu $width] [ord::microns_to_dbu $top]
}
puts "bands: $periods of $band_tracks M6 tracks, period $period_tracks tracks, [expr {$periods * $band_tracks}] of $tracks tracks free"

# pins
# lane words, lane clock and lane reset enter at the south edge, the
# rest at the north edge, with core_clk at its centre
set south_pins [get_ports {lane_data[*] lane_valid lane_rclk lane_rst_n}]
set north_pins {}
foreach port [get_ports *] {
  if {$port ni $south_pins && [get_full_name $port] ne "core_clk"} {
    lappend north_pins $port
  }
}
place_pin -pin_name core_clk -layer M5 -location [list [expr {$width / 2}] $height] \
  -pin_size {0.024 0.4} -force_to_die_boundary
set_io_pin_constraint -pin_names [lmap port $south_pins {get_full_name $port}] -region bottom:*
set_io_pin_constraint -pin_names [lmap port $north_pins {get_full_name $port}] -region top:*
set buses {}
foreach port [concat $south_pins $north_pins] {
  set name [get_full_name $port]
  if {[regexp {^(.*)\[[0-9]+\]$} $name -> bus]} {
    dict lappend buses $bus $name
  }
}
set groups {}
dict for {bus bits} $buses {
  lappend groups -group_pins [lsort -dictionary $bits]
}
# pins six M5 tracks apart spread the buses over the edge
place_pins -hor_layers M4 -ver_layers M5 -corner_avoidance 2 -min_distance 6 -min_distance_in_tracks {*}$groups

# taps
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L

# checks, ahead of the scan flops' unconnected SI pins
check_constraints_or_fail $build/2_floorplan_check_setup.txt {core_rst_n lane_rst_n scan_clk}
check_clock_crossings_or_fail {lane_rclk core_clk}
check_macros_or_fail

# scan flops
puts "scan: [swap_to_scan_flops scan_en] flops swapped"

write_db $build/2_floorplan.odb
write_stage_report $build/2_floorplan.rpt floorplan
