# Flat session of the flat-timing ECO round (eco_flat.py runs it after
# scripts/own_sta_design.tcl has loaded both netlists with each partition
# copy's parasitics, func, one corner). It lists the top registers that
# launch the failing setup paths into the partitions, and for each the
# clock nets one, two and three buffers above its clock pin with the
# arrival that a move there would gain.
#
# Lines:
#   FAILING count worst_ps
#   LAUNCH register worst_ps endpoints capture_slack_ps clock_arrival_ps
#   TAP register level net buffer arrival_ps
#   OTHER endpoint startpoint slack_ps   (a failing path that no top
#                                          register launches)
#   LATEST arrival_ps pin                 (the latest core_clk arrival at a
#                                          register or memory clock pin, which
#                                          bounds a move by the skew limit)
#   CLOCKPIN, NET, PIN and BELOW          (the clock nets that the moves
#                                          change; see below)
#   and, between PATHS BEGIN and PATHS END, the full report of each failing
#   path with each pin's load, slew and net, from which eco_flat.py reads
#   the wires along it
set target $rxc(eco_target)

# Arrivals first: a later query would free the path ends that
# find_timing_paths returns (sta 3.1 stopped on them).
# the latest clock arrival at any register or memory clock pin
set latest -1e9
set latest_pin ""
foreach pin [all_registers -clock_pins] {
  set arrival [get_property $pin arrival_max_rise]
  if {[string is double -strict $arrival] && $arrival > $latest} {
    set latest $arrival
    set latest_pin [get_full_name $pin]
  }
}
puts [format "LATEST %.1f %s" $latest $latest_pin]

set worst [sta::worst_slack_cmd max]
# -slack_max in the libraries' time unit, ps
set ends [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
            -slack_max $target -sort_by_slack]
puts [format "FAILING %d %.1f" [llength $ends] [expr {$worst * 1e12}]]

proc in_partition {name} {
  return [regexp {^u_lane\d/} $name]
}

set launches [dict create]
foreach end $ends {
  set slack [get_property $end slack]
  set endpoint [get_full_name [get_property $end endpoint]]
  set start [get_property $end startpoint]
  set start_name [get_full_name $start]
  if {[get_property $start is_port] || [in_partition $start_name]
      || [get_property [get_property $end startpoint_clock] full_name] ne "core_clk"} {
    puts [format "OTHER %s %s %.1f" $endpoint $start_name $slack]
    continue
  }
  set register [get_full_name [get_cells -of_objects $start]]
  if {![dict exists $launches $register]} {
    dict set launches $register [list $slack 0]
  }
  lassign [dict get $launches $register] low count
  dict set launches $register [list [expr {min($low, $slack)}] [incr count]]
}

set tap_nets [dict create]
dict for {register entry} $launches {
  lassign $entry low count
  set cell [get_cells $register]
  set clock_pin [get_pins -of_objects $cell -filter "lib_pin_name == CLK"]
  set data_pins [get_pins -of_objects $cell -filter "direction == input && lib_pin_name != CLK"]
  set capture 1e9
  foreach pin $data_pins {
    set pin_slack [get_property $pin slack_max]
    if {$pin_slack ne "" && $pin_slack < $capture} {
      set capture $pin_slack
    }
  }
  set arrival [get_property $clock_pin arrival_max_rise]
  puts [format "LAUNCH %s %.1f %d %.1f %.1f" $register $low $count $capture $arrival]
  # up the clock tree, buffer by buffer
  set pin $clock_pin
  for {set level 1} {$level <= 3} {incr level} {
    set net [get_nets -of_objects $pin]
    set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $driver] != 1} {
      break
    }
    set buffer [get_cells -of_objects $driver]
    set ref [get_property $buffer ref_name]
    if {![regexp {^BUFx} $ref] || [in_partition [get_full_name $buffer]]} {
      break
    }
    set input [get_pins -of_objects $buffer -filter "direction == input"]
    if {[llength $input] != 1} {
      break
    }
    set above [get_nets -of_objects $input]
    puts [format "TAP %s %d %s %s %.1f" $register $level [get_full_name $above] \
            [get_full_name $buffer] [get_property $input arrival_max_rise]]
    dict set tap_nets [get_full_name $above] $above
    set pin $input
  }
}

# The clock nets that the moves change. A clock pin that joins a tap net
# adds its pin and a wire to that net's load, so the net's driver, and every
# register and memory clocked below it, comes later; the net that it leaves
# loses a load, so everything clocked below that net comes earlier. For each
# tap net and each launching register's own clock net: the driver and its
# drive resistance (ps a fF of added load), the slew at each of the net's
# pins, and each register or memory clocked below it with the worst setup
# slack of the paths that it launches and of those that it captures.
#   CLOCKPIN register clock_pin cap_fF net
#   NET net driver_pin drive_kohm         (drive "-": not a library cell)
#   PIN net pin slew_ps
#   BELOW net cell launch_ps capture_ps   (1e9: no such path)
proc lib_pin_of {pin} {
  set cell [get_cells -of_objects $pin]
  return [get_lib_pins -quiet */[get_property $cell ref_name]/[get_property $pin lib_pin_name]]
}

proc worst_slack {pins} {
  set worst 1e9
  foreach pin $pins {
    set slack [get_property $pin slack_max]
    if {$slack ne "" && [string is double -strict $slack] && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# the registers and memories clocked below a net, through buffers,
# inverters, clock gates and partition ports
proc clocked_below {net} {
  set cells {}
  set nets [list $net]
  set seen [dict create]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    set name [get_full_name $net]
    if {[dict exists $seen $name]} {
      continue
    }
    dict set seen $name 1
    foreach pin [get_pins -quiet -of_objects $net] {
      if {[get_property $pin direction] ne "input"} {
        continue
      }
      if {[get_property $pin is_hierarchical]} {
        set inner [get_nets -quiet [get_full_name $pin]]
        if {$inner ne "" && $inner ne "NULL"} {
          lappend nets $inner
        }
        continue
      }
      set cell [get_cells -of_objects $pin]
      set ref [get_property $cell ref_name]
      if {[regexp {^(BUF|INV|HB|ICG|CKINV)} $ref]} {
        foreach out [get_pins -quiet -of_objects $cell -filter "direction == output"] {
          set out_net [get_nets -quiet -of_objects $out]
          if {$out_net ne "" && $out_net ne "NULL"} {
            lappend nets $out_net
          }
        }
      } elseif {[get_property $pin is_register_clock]} {
        lappend cells $cell
      }
    }
  }
  return $cells
}

# the slew at a pin; at a partition's port, the worst at the leaf pins
# that the port's inner net reaches, since sta reads none at the port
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

set cell_slacks [dict create]
set clock_nets [dict create]
dict for {register entry} $launches {
  set clock_pin [get_pins -of_objects [get_cells $register] -filter "lib_pin_name == CLK"]
  set net [get_nets -of_objects $clock_pin]
  puts [format "CLOCKPIN %s %s %.4f %s" $register [get_full_name $clock_pin] \
          [get_property [lib_pin_of $clock_pin] capacitance] [get_full_name $net]]
  dict set clock_nets [get_full_name $net] $net
}
foreach {name net} $tap_nets {
  dict set clock_nets $name $net
}
dict for {name net} $clock_nets {
  set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
  set drive -
  set driver_name -
  if {[llength $driver] == 1} {
    set driver_name [get_full_name $driver]
    set lib_pin [lib_pin_of $driver]
    if {$lib_pin ne ""} {
      set drive [format %.4f [get_property $lib_pin drive_resistance]]
    }
  }
  puts "NET $name $driver_name $drive"
  foreach pin [get_pins -quiet -of_objects $net] {
    puts [format "PIN %s %s %.2f" $name [get_full_name $pin] [pin_slew $pin]]
  }
  foreach cell [clocked_below $net] {
    set cell_name [get_full_name $cell]
    if {![dict exists $cell_slacks $cell_name]} {
      set outputs [get_pins -of_objects $cell -filter "direction == output"]
      set inputs {}
      foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
        if {![get_property $pin is_clock]} {
          lappend inputs $pin
        }
      }
      dict set cell_slacks $cell_name [format "%.1f %.1f" [worst_slack $outputs] [worst_slack $inputs]]
    }
    puts "BELOW $name $cell_name [dict get $cell_slacks $cell_name]"
  }
}

# the failing paths in full, last, since the report frees the path ends
puts "PATHS BEGIN"
report_checks -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
  -slack_max $target -format full -fields {fanout cap slew input_pin net} -digits 1
puts "PATHS END"
