# clock arrivals
# The mean of early and late latency of the rising edge at a pin, in ps, at
# one corner, as the port budgets count it.
proc clock_arrival_ps {pin clock corner} {
  set vertex [lindex [[get_pins $pin] vertices] 0]
  set found [::clock_arrival::at_vertex $vertex rise 1]
  if {![dict exists $found $clock $corner]} {
    return ""
  }
  return [expr {[dict get $found $clock $corner] * 1e12}]
}

# a partition clock pin's own insertion, min and max of the rising edge, from its view
proc lane_insertion_ps {corner {pin core_clk}} {
  set file [open $::env(LANE_ABSTRACT)/rxc_lane_$corner.lib]
  set text [read $file]
  close $file
  set start [string first "pin(\"$pin\")" $text]
  if {$start < 0} {
    error "no $pin pin in the partition's $corner view"
  }
  set section [string range $text $start [expr {[string first "    pin(" $text [expr {$start + 1}]] - 1}]]
  set insertion {}
  foreach kind {min max} {
    set pattern [string map [list KIND $kind] \
      {timing_type : KIND_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([-0-9.]+)"\)}]
    if {![regexp $pattern $section -> value]} {
      error "no ${kind}_clock_tree_path on $pin in the partition's $corner view"
    }
    lappend insertion $value
  }
  return $insertion
}

# core clock arrivals by kind of sink (flop, memory, partition pin), {name ps} each
proc core_clock_arrivals {corner} {
  sta::worst_slack_cmd max
  set found [dict create flop {} memory {} lane {}]
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^(SDF|DFF)} $master]} {
      set kind flop
      set pin CLK
    } elseif {$master in $::top_memories} {
      set kind memory
      set pin clk
    } elseif {$master eq "rxc_lane"} {
      set kind lane
      set pin core_clk
    } else {
      continue
    }
    set name [$inst getName]/$pin
    set arrival [clock_arrival_ps $name core_clk $corner]
    if {$arrival eq ""} {
      error "clock: $name has no core_clk arrival at the $corner corner"
    }
    dict lappend found $kind [list $name $arrival]
  }
  return $found
}

proc mean_of {pairs} {
  set values [lmap pair $pairs {lindex $pair 1}]
  return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

proc range_of {pairs} {
  set values [lsort -real [lmap pair $pairs {lindex $pair 1}]]
  return [list [lindex $values 0] [lindex $values end]]
}

# insertion and skew by corner: the top's registers and memories, and the
# partitions' registers as their pin's arrival plus their own insertion
proc write_clock_report {path title} {
  set file [open $path a]
  puts $file "\n$title (ps, mean of early and late arrival of the rising edge)"
  foreach corner {slow fast} {
    lassign [lane_insertion_ps $corner] inner_min inner_max
    set arrivals [core_clock_arrivals $corner]
    lassign [range_of [dict get $arrivals flop]] flop_min flop_max
    lassign [range_of [dict get $arrivals memory]] memory_min memory_max
    lassign [range_of [dict get $arrivals lane]] pin_min pin_max
    set lane_min [expr {$pin_min + $inner_min}]
    set lane_max [expr {$pin_max + $inner_max}]
    set low [expr {min($flop_min, $lane_min)}]
    set high [expr {max($flop_max, $lane_max)}]
    puts $file [format "core_clk   %-4s  top registers %4d  %6.1f to %6.1f, mean %6.1f" $corner \
      [llength [dict get $arrivals flop]] $flop_min $flop_max [mean_of [dict get $arrivals flop]]]
    puts $file [format "core_clk   %-4s  memories      %4d  %6.1f to %6.1f" $corner \
      [llength [dict get $arrivals memory]] $memory_min $memory_max]
    puts $file [format "core_clk   %-4s  partition pins   4  %6.1f to %6.1f, own insertion %6.1f to %6.1f, registers %6.1f to %6.1f" \
      $corner $pin_min $pin_max $inner_min $inner_max $lane_min $lane_max]
    puts $file [format "core_clk   %-4s  insertion %6.1f  skew %6.1f (top and partition registers)" $corner $high [expr {$high - $low}]]
    lassign [lane_insertion_ps $corner lane_rclk] inner_min inner_max
    foreach lane {0 1 2 3} {
      set pin [clock_arrival_ps u_lane$lane/lane_rclk lane_rclk$lane $corner]
      puts $file [format "lane_rclk$lane %-4s  partition pin %6.1f, own insertion %6.1f to %6.1f, insertion %6.1f  skew %6.1f" \
        $corner $pin $inner_min $inner_max [expr {$pin + $inner_max}] [expr {$inner_max - $inner_min}]]
    }
  }
  close $file
}

# slack by corner, cells and the worst setup endpoints
proc write_timing_report {path title {paths 20}} {
  set file [open $path a]
  puts $file "\n$title"
  foreach corner {slow fast} {
    puts $file [format "%-4s  setup WNS %s ps, TNS %s ps  hold WNS %s ps, TNS %s ps" $corner \
      [scene_slack $corner max] [scene_tns $corner max] [scene_slack $corner min] [scene_tns $corner min]]
  }
  set census [cell_census]
  set cells [dict get $census cells]
  puts $file [format "cells %d (taps %d apart): flops %d, buffers %d, inverters %d, SLVT %.1f%%" $cells \
    [dict get $census taps] [dict get $census flops] [dict get $census buffers] [dict get $census inverters] \
    [expr {100.0 * [dict get $census SL] / $cells}]]
  puts $file [format "cell area %.1f um2, utilization %.1f%%" [design_area_um2] \
    [expr {100 * [design_area_um2] / [core_area_um2]}]]
  puts $file "max slew violations [sta::max_slew_violation_count], max capacitance violations [sta::max_capacitance_violation_count]"
  puts $file "worst endpoints at the slow corner: slack (ps), levels, start -> end"
  puts $file [join [path_summary $paths] "\n"]
  close $file
}
