set here [file dirname [file normalize [info script]]]
source $here/cells.tcl
read_verilog $here/lane.v
link_design rxc_lane

# 2:1 die, four periods of the M6 band pattern high
set period 5.76
set band 1.92
set die_height [expr {4 * $period}]
set die_width [expr {2 * $die_height}]
initialize_floorplan -die_area "0 0 $die_width $die_height" \
  -core_area "1.08 1.08 [expr {$die_width - 1.08}] [expr {$die_height - 1.08}]" \
  -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl

# pins
set south {lane_data[0] lane_data[1] lane_data[2] lane_data[3] lane_valid lane_rclk lane_rst_n}
set north {}
foreach port [get_ports *] {
  set name [get_name $port]
  if {[lsearch -exact $south $name] < 0 && $name ne "core_clk"} {
    lappend north $name
  }
}
place_pin -pin_name core_clk -layer M5 -location "[expr {$die_width / 2}] $die_height" -pin_size {0.024 0.24}
set_io_pin_constraint -pin_names $south -region bottom:*
set_io_pin_constraint -pin_names $north -region top:*
place_pins -hor_layers M4 -ver_layers M5

tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R

# supply straps on M6 in the used part of each period
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
set_voltage_domain -power VDD -ground VSS
define_pdn_grid -name core -pins {M6}
add_pdn_stripe -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -layer M5 -width 0.12 -spacing 0.072 -pitch 2.976 -offset 1.5
add_pdn_stripe -layer M6 -width 0.288 -spacing 1.632 -pitch $period -offset [expr {$band - 0.144 - 1.08}] -extend_to_boundary
add_pdn_connect -layers {M1 M5}
add_pdn_connect -layers {M5 M6}
pdngen

# free M6 bands, kept from the partition's own routing
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set m6 [[ord::get_db_tech] findLayer M6]
for {set y 0} {$y <= $die_height + 0.001} {set y [expr {$y + $period}]} {
  set low [expr {max(0, $y - $band / 2)}]
  set high [expr {min($die_height, $y + $band / 2)}]
  odb::dbObstruction_create $block $m6 0 [expr {round($low * $dbu)}] \
    [expr {round($die_width * $dbu)}] [expr {round($high * $dbu)}]
}

global_placement -skip_io -density 0.6
detailed_placement

if {[info exists ::env(RXC_EDIT)]} {
  source $::env(RXC_EDIT)
}
write_db $::env(RXC_ODB)
if {[info exists ::env(RXC_ABSTRACT)]} {
  write_abstract_lef $::env(RXC_ABSTRACT)
}
