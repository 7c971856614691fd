# Second flat session of the flat-timing round (eco_flat.py runs it after
# scripts/own_sta_design.tcl has loaded both netlists with each partition
# copy's parasitics, func, typical corner): the slew at each pin of the
# clock nets that the moves could join, at the corner at which sign-off
# limits clock slew. A partition's port reads the worst slew at the leaf
# pins behind it.
#   PIN net pin slew_ps
proc pin_slew {pin} {
  if {![get_property $pin is_hierarchical]} {
    return [get_property $pin slew_max]
  }
  set worst ""
  set inner [get_nets -quiet [get_full_name $pin]]
  if {$inner ne "" && $inner ne "NULL"} {
    foreach leaf [get_pins -quiet -of_objects $inner] {
      if {![get_property $leaf is_hierarchical] && [get_property $leaf direction] eq "input"} {
        set slew [get_property $leaf slew_max]
        if {$worst eq "" || $slew > $worst} {
          set worst $slew
        }
      }
    }
  }
  if {$worst eq ""} {
    error "no leaf pin behind the partition port [get_full_name $pin]"
  }
  return $worst
}

sta::worst_slack_cmd max
foreach name $rxc(clock_nets) {
  set net [get_nets -quiet $name]
  if {$net eq "" || $net eq "NULL"} {
    error "no net $name"
  }
  foreach pin [get_pins -quiet -of_objects $net] {
    puts [format "PIN %s %s %.2f" $name [get_full_name $pin] [pin_slew $pin]]
  }
}
