set flow [file dirname [file normalize [info script]]]
set build $::env(LANE_BUILD)
set corner $::env(VIEW_CORNER)
set stage $::env(VIEW_STAGE)
set views $::env(VIEW_DIR)
foreach part {views strict_sdc} {
  source $flow/../common/$part.tcl
}

# One corner a session: with several loaded, every view would get the
# slow corner's clock-to-output.
load_asap7_design {LVT RVT SLVT} [list $corner] $build/$stage.odb
set ::timing_views_without_drivers 1
if {$stage ne "4_place"} {
  set ::clock_tree_built 1
}
read_sdc_strictly $flow/func.sdc
if {$stage eq "6_final"} {
  read_spef $build/6_final.spef
} else {
  estimate_parasitics -placement
}
file mkdir $views
write_timing_model -scene $corner -library_name rxc_lane_$corner -cell_name rxc_lane $views/rxc_lane_$corner.lib
if {$corner eq "slow"} {
  source $flow/abstract_lef.tcl
}
