set flow [file dirname [file normalize [info script]]]
set build $::env(LANE_BUILD)
foreach part {views strict_sdc checks reports} {
  source $flow/../common/$part.tcl
}
source $flow/clock_report.tcl

load_asap7_design {LVT RVT SLVT} {slow typical fast} $build/$::env(LANE_ROUTED).odb
set ::clock_tree_built 1
read_sdc_strictly $flow/func.sdc
set block [ord::get_db_block]
set census [cell_census]
set design [design_area_um2]
set core [core_area_um2]

# fill
# Each threshold voltage has its own implant, so each gets its own fillers.
set fillers {}
foreach vt {L R SL} {
  lappend fillers FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement $fillers
global_connect
check_placement -verbose
check_supplies_or_fail {VDD VSS}

# The database and DEF are written ahead of extraction, which drops the
# router's patches. The DEF leaves out the M6 band obstructions, which
# would otherwise be streamed as metal.
write_db $build/6_final.odb
foreach obstruction [$block getObstructions] {
  odb::dbObstruction_destroy $obstruction
}
write_def $build/6_final.def
write_verilog -remove_cells [concat $fillers TAPCELL_ASAP7_75t_L] $build/6_final.v

# extraction
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
write_spef $build/6_final.spef
foreach corner {slow typical fast} {
  read_spef -corner $corner $build/6_final.spef
}

# report
set report [open $build/6_final.rpt w]
puts $report "final, extracted"
puts $report ""
puts $report "func"
foreach corner {slow typical fast} {
  puts $report [format "%-8s setup WNS %s ps (TNS %s ps), hold WNS %s ps (TNS %s ps)" $corner \
    [scene_slack $corner max] [scene_tns $corner max] [scene_slack $corner min] [scene_tns $corner min]]
}
puts $report "max slew violations [sta::max_slew_violation_count], max capacitance violations [sta::max_capacitance_violation_count]"
puts $report ""
puts $report [join [clock_tree_figures {core_clk lane_rclk}] "\n"]
lassign [clock_pin_slew_worst] slew pin
puts $report [format "worst clock pin slew %.1f ps at %s" $slew $pin]
puts $report ""
set cells [dict get $census cells]
puts $report [format "cells %d (taps %d apart, no fill): flops %d, buffers %d, inverters %d" $cells \
  [dict get $census taps] [dict get $census flops] [dict get $census buffers] [dict get $census inverters]]
puts $report [format "threshold: LVT %d, RVT %d, SLVT %d (%.1f%%)" [dict get $census L] [dict get $census R] \
  [dict get $census SL] [expr {100.0 * [dict get $census SL] / $cells}]]
puts $report [format "cell area %.1f um2 with taps, core %.1f um2, utilization %.1f%%" $design $core [expr {100 * $design / $core}]]
close $report
report_checks -path_delay max -scenes slow -group_path_count 5 -format end -digits 1 >> $build/6_final.rpt
report_checks -path_delay min -scenes fast -group_path_count 5 -format end -digits 1 >> $build/6_final.rpt
