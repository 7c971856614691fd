# Flat session of the second threshold-voltage round's flat step
# (eco_flat_vt.py runs it after scripts/own_sta_design.tcl has loaded both
# netlists with each partition copy's parasitics, func, slow corner). It
# lists the setup paths under the target across the levels, as the project's
# flat timing check times them, and the top cells on each path's data part
# (the launching register to the endpoint, without the clock path) that a
# faster threshold voltage exists for: each such cell takes the SLVT
# flavour, which the kit draws alike but for the implant.
#
# Lines:
#   FLATVT count worst_ps
#   PATH endpoint startpoint slack_ps top_cells swappable
#   SWAP instance master_before master_after   (once a cell)
set target $rxc(eco_target)

proc in_partition {name} {
  return [regexp {^u_lane\d/} $name]
}

set worst [sta::worst_slack_cmd max]
set ends [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
            -slack_max $target -sort_by_slack]
puts [format "FLATVT %d %.1f" [llength $ends] [expr {$worst * 1e12}]]
set swaps [dict create]
foreach end $ends {
  set slack [get_property $end slack]
  set endpoint [get_full_name [get_property $end endpoint]]
  set startpoint [get_full_name [get_property $end startpoint]]
  set cells [dict create]
  set swappable 0
  # the path's pins from the endpoint back; the data part ends at the
  # launching register's clock pin, and the capturing cell keeps its flavour
  set pins [[$end path] pins]
  foreach pin [lrange $pins 1 end] {
    if {[get_property $pin is_port]} {
      break
    }
    set cell [get_cells -of_objects $pin]
    set name [get_full_name $cell]
    set clock_pin [get_property $pin is_register_clock]
    if {![in_partition $name] && ![get_property $pin is_hierarchical] && ![dict exists $cells $name]} {
      dict set cells $name 1
      set ref [get_property $cell ref_name]
      if {[regexp {^(.*)_ASAP7_75t_(R|L)$} $ref -> base vt]} {
        set faster ${base}_ASAP7_75t_SL
        if {[llength [get_lib_cells -quiet */$faster]] == 1} {
          if {![dict exists $swaps $name]} {
            dict set swaps $name [list $ref $faster]
            incr swappable
          }
        }
      }
    }
    if {$clock_pin} {
      break
    }
  }
  puts [format "PATH %s %s %.1f %d %d" $endpoint $startpoint $slack [dict size $cells] $swappable]
}
dict for {name pair} $swaps {
  puts "SWAP $name [lindex $pair 0] [lindex $pair 1]"
}
