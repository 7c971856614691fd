set flow [file dirname [file normalize [info script]]]
set build $::env(LANE_BUILD)
set corner $::env(VIEW_CORNER)
foreach part {views strict_sdc} {
  source $flow/../common/$part.tcl
}

# One corner a session: with several loaded, every view would get the
# slow corner's clock-to-output.
load_asap7_design {LVT RVT SLVT} [list $corner] $build/4_place.odb
set ::timing_views_without_drivers 1
read_sdc_strictly $flow/func.sdc
estimate_parasitics -placement
write_timing_model -scene $corner -library_name rxc_lane_$corner -cell_name rxc_lane $build/rxc_lane_$corner.lib
if {$corner eq "slow"} {
  source $flow/abstract_lef.tcl
}
