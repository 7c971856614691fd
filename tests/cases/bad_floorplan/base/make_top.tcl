set here [file dirname [file normalize [info script]]]
source $here/cells.tcl
set ram $platform/lef
foreach memory {fakeram_32x46 fakeram7_64x256 fakeram_256x64} {
  read_lef $ram/$memory.lef
  read_liberty $platform/lib/NLDM/$memory.lib
}
read_lef $::env(RXC_ABSTRACT)
read_verilog $here/top.v
link_design rxc_top

initialize_floorplan -die_area {0 0 230 130} -core_area {2 2 228 128} -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl
source $::env(RXC_FLOW)/rxc_top/macros.tcl

# lane ports under their partition, the rest on the north edge
set lane_ports {}
foreach lane {0 1 2 3} {
  set names [list lane_rclk$lane lane_valid$lane lane_rst_n$lane]
  foreach bit {0 1 2 3} {
    lappend names "lane_data${lane}\[$bit\]"
  }
  set box [[[ord::get_db_block] findInst u_lane$lane] getBBox]
  set_io_pin_constraint -pin_names $names \
    -region "bottom:[expr {[ord::dbu_to_microns [$box xMin]] + 10}]-[expr {[ord::dbu_to_microns [$box xMax]] - 10}]"
  lappend lane_ports {*}$names
}
set north {}
foreach port [get_ports *] {
  set name [get_name $port]
  if {[lsearch -exact $lane_ports $name] < 0 && $name ne "core_clk"} {
    lappend north $name
  }
}
place_pin -pin_name core_clk -layer M5 -location {115 130} -pin_size {0.024 0.24}
set_io_pin_constraint -pin_names $north -region top:*
place_pins -hor_layers M4 -ver_layers M5

tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x 2 -halo_width_y 2

global_placement -skip_io -density 0.6

# each memory's flop beside its pins
set memories {}
foreach lane {0 1 2 3} {
  foreach k {0 1 2} {
    lappend memories u_ct${lane}_$k
  }
}
lappend memories u_coef0 u_coef1 u_kernel
set index 0
foreach memory $memories {
  set inst [[ord::get_db_block] findInst $memory]
  set box [$inst getBBox]
  set y [expr {[ord::dbu_to_microns [$box yMin]] + 3}]
  if {[$inst getOrient] eq "MY"} {
    set x [expr {[ord::dbu_to_microns [$box xMax]] + 3}]
  } else {
    set x [expr {[ord::dbu_to_microns [$box xMin]] - 4}]
  }
  place_inst -name u_top_$index -location "$x $y" -status PLACED
  incr index
}
detailed_placement

if {[info exists ::env(RXC_EDIT)]} {
  source $::env(RXC_EDIT)
}
write_db $::env(RXC_ODB)
