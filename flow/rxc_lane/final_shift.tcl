set flow [file dirname [file normalize [info script]]]
set build $::env(LANE_BUILD)
foreach part {views strict_sdc checks reports} {
  source $flow/../common/$part.tcl
}

load_asap7_design {LVT RVT SLVT} {slow typical fast} $build/6_final.odb
set ::clock_tree_built 1
read_sdc_strictly $flow/shift.sdc
foreach corner {slow typical fast} {
  read_spef -corner $corner $build/6_final.spef
}

set report [open $build/6_final.rpt a]
puts $report "\nshift, extracted"
foreach corner {slow typical fast} {
  puts $report [format "%-8s setup WNS %s ps (TNS %s ps), hold WNS %s ps (TNS %s ps)" $corner \
    [scene_slack $corner max] [scene_tns $corner max] [scene_slack $corner min] [scene_tns $corner min]]
}
close $report
report_checks -path_delay min -scenes fast -group_path_count 5 -format end -digits 1 >> $build/6_final.rpt
