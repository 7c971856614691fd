# Slew at every pin of the clock trees of both levels (flat), one corner and
# one mode: from each clock's source, through every cell whose output the
# clock reaches (buffers, inverters, gates, muxes, partition ports), to the
# register and memory clock pins.
#
# Lines:
#   TREE pins worst_ps pin                 every pin of the trees
#   REGISTERS pins worst_ps pin            the register and memory clock pins
#   OVER kind count                        pins over the limit of that kind
#   PIN kind pin slew_ps                   the worst ten of them
set tree_limit $rxc(tree_limit)
set register_limit $rxc(register_limit)

sta::worst_slack_cmd max
set queue {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set name [get_full_name $source]
    set net [get_nets -quiet $name]
    if {[get_ports -quiet $name] eq ""} {
      set net [get_nets -quiet -of_objects [get_pins $name]]
    }
    if {$net ne "" && $net ne "NULL"} {
      lappend queue $net
    }
  }
}
if {![llength $queue]} {
  error "no clock source reaches a net"
}
set seen [dict create]
set tree [dict create]
set registers [dict create]
while {[llength $queue]} {
  set net [lindex $queue end]
  set queue [lrange $queue 0 end-1]
  set name [get_full_name $net]
  if {[dict exists $seen $name]} {
    continue
  }
  dict set seen $name 1
  foreach pin [get_pins -quiet -of_objects $net] {
    if {[get_property $pin is_hierarchical]} {
      set inner [get_nets -quiet [get_full_name $pin]]
      if {$inner ne "" && $inner ne "NULL"} {
        lappend queue $inner
      }
      continue
    }
    set pin_name [get_full_name $pin]
    if {[dict exists $tree $pin_name]} {
      continue
    }
    dict set tree $pin_name [get_property $pin slew_max]
    if {[get_property $pin direction] ne "input"} {
      continue
    }
    if {[get_property $pin is_register_clock]} {
      dict set registers $pin_name [dict get $tree $pin_name]
      continue
    }
    set cell [get_cells -of_objects $pin]
    foreach out [get_pins -quiet -of_objects $cell -filter "direction == output"] {
      if {[llength [get_property $out clocks]]} {
        dict set tree [get_full_name $out] [get_property $out slew_max]
        set out_net [get_nets -quiet -of_objects $out]
        if {$out_net ne "" && $out_net ne "NULL"} {
          lappend queue $out_net
        }
      }
    }
  }
}
if {![dict size $registers]} {
  error "the clock trees reach no register clock pin"
}

proc report_kind {kind pins limit} {
  set worst -1
  set worst_pin ""
  set over {}
  dict for {pin slew} $pins {
    if {![string is double -strict $slew]} {
      error "no slew at $pin"
    }
    if {$slew > $worst} {
      set worst $slew
      set worst_pin $pin
    }
    if {$limit ne "" && $slew > $limit} {
      lappend over [list $pin $slew]
    }
  }
  puts [format "%s %d %.2f %s" [string toupper $kind] [dict size $pins] $worst $worst_pin]
  if {$limit ne ""} {
    puts "OVER $kind [llength $over]"
    foreach entry [lrange [lsort -real -decreasing -index 1 $over] 0 9] {
      puts [format "PIN %s %s %.2f" $kind {*}$entry]
    }
  }
}
report_kind tree $tree $tree_limit
report_kind registers $registers $register_limit
