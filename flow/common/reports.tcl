proc design_area_um2 {} {
  set block [ord::get_db_block]
  set area 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {$area + [$master getWidth] * double([$master getHeight])}]
  }
  set dbu [$block getDbUnitsPerMicron]
  return [expr {$area / $dbu / $dbu}]
}

proc core_area_um2 {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set dbu [$block getDbUnitsPerMicron]
  return [expr {[$core dx] * double([$core dy]) / $dbu / $dbu}]
}

# cell counts by kind and threshold voltage
proc cell_census {} {
  set census [dict create cells 0 flops 0 scan_flops 0 buffers 0 inverters 0 taps 0 L 0 R 0 SL 0]
  foreach inst [[ord::get_db_block] getInsts] {
    set name [[$inst getMaster] getName]
    if {[string match TAPCELL* $name]} {
      dict incr census taps
      continue
    }
    dict incr census cells
    if {[regexp {^(DFF|SDF)} $name]} { dict incr census flops }
    if {[string match SDF* $name]} { dict incr census scan_flops }
    if {[string match BUF* $name]} { dict incr census buffers }
    if {[string match INV* $name]} { dict incr census inverters }
    if {[regexp {_ASAP7_75t_(L|R|SL)$} $name -> vt]} { dict incr census $vt }
  }
  return $census
}

proc scene_slack {scene side} {
  set seconds [sta::worst_slack_scene [sta::find_scene $scene] $side]
  return [expr {$seconds > 1e29 ? "none" : [format %.1f [expr {$seconds * 1e12}]]}]
}

proc scene_tns {scene side} {
  return [format %.1f [expr {[sta::total_negative_slack_scene_cmd [sta::find_scene $scene] $side] * 1e12}]]
}

# worst endpoints at the slow corner: slack, logic levels, start and end
proc path_summary {count} {
  set lines {}
  foreach end [find_timing_paths -path_delay max -scenes slow -group_path_count $count \
                 -endpoint_path_count 1 -sort_by_slack] {
    set pins [lreverse [[$end path] pins]]
    set start [get_full_name [lindex $pins 0]]
    set first 0
    for {set index 0} {$index < [llength $pins]} {incr index} {
      set inst [[lindex $pins $index] instance]
      if {$inst ne "NULL" && [regexp {^(DFF|SDF)} [[$inst cell] name]]} {
        set start [get_full_name $inst]
        set first $index
        break
      }
    }
    set cells {}
    foreach pin [lrange $pins $first end-1] {
      set inst [$pin instance]
      if {$inst ne "NULL" && [get_full_name $inst] ni [concat $cells [list $start]]} {
        lappend cells [get_full_name $inst]
      }
    }
    lappend lines [format "%8.1f %4d  %s -> %s" [expr {[$end slack] * 1e12}] [llength $cells] \
      $start [get_full_name [$end pin]]]
  }
  return [lrange [lsort -real -index 0 $lines] 0 [expr {$count - 1}]]
}

proc write_stage_report {path stage {paths 5}} {
  set file [open $path w]
  set census [cell_census]
  set design [design_area_um2]
  set core [core_area_um2]
  puts $file "stage $stage"
  puts $file ""
  puts $file "setup slow: WNS [scene_slack slow max] ps, TNS [scene_tns slow max] ps"
  puts $file "hold (ideal clocks) slow: WNS [scene_slack slow min] ps, fast: WNS [scene_slack fast min] ps"
  puts $file ""
  puts $file [format "cell area %.1f um2, core %.1f um2, utilization %.1f%%" $design $core [expr {100 * $design / $core}]]
  set cells [dict get $census cells]
  puts $file "cells $cells (taps [dict get $census taps] apart): flops [dict get $census flops] (scan [dict get $census scan_flops]), buffers [dict get $census buffers], inverters [dict get $census inverters]"
  set vt_line "threshold:"
  foreach vt {L R SL} {
    append vt_line [format " %sVT %d (%.1f%%)" $vt [dict get $census $vt] [expr {$cells ? 100.0 * [dict get $census $vt] / $cells : 0}]]
  }
  puts $file $vt_line
  puts $file "max slew violations [sta::max_slew_violation_count], max capacitance violations [sta::max_capacitance_violation_count]"
  puts $file ""
  puts $file "worst endpoints at the slow corner: slack (ps), levels, start -> end"
  puts $file [join [path_summary [expr {4 * $paths}]] "\n"]
  puts $file ""
  close $file
  report_checks -path_delay max -scenes slow -group_path_count $paths -sort_by_slack \
    -format end -digits 1 >> $path
  report_checks -path_delay max -scenes slow -group_path_count 3 -sort_by_slack \
    -format full_clock_expanded -fields {fanout capacitance slew} -digits 1 >> $path
}
