set flow [file dirname [file normalize [info script]]]
set build $::env(LANE_BUILD)
foreach part {views strict_sdc checks reports} {
  source $flow/../common/$part.tcl
}

# Shift constraints cannot join the func ones in one session, since a port
# keeps its first reference pin, so the shift repair has a session of its
# own. OpenSTA leaves flops behind a clock gate with SE held at 1 untimed,
# so their scan inputs were repaired in func, where SI is timed as well.
load_asap7_design {LVT RVT SLVT} {slow fast} $build/5_2_func.odb
set ::clock_tree_built 1
read_sdc_strictly $flow/shift.sdc
estimate_parasitics -placement
set before [list [scene_slack slow min] [scene_slack fast min]]

repair_timing -hold -hold_margin 10
detailed_placement
check_placement -verbose
global_connect

write_db $build/5_cts.odb
estimate_parasitics -placement
set report [open $build/5_cts.rpt a]
puts $report "\nshift"
puts $report "hold slow: WNS [lindex $before 0] ps, fast: WNS [lindex $before 1] ps before repair"
puts $report "hold slow: WNS [scene_slack slow min] ps, fast: WNS [scene_slack fast min] ps after repair"
puts $report "setup slow: WNS [scene_slack slow max] ps"
close $report
