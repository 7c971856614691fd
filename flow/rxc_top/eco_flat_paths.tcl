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
    set pin $input
  }
}

# the failing paths in full, last, since the report frees the path ends
puts "PATHS BEGIN"
report_checks -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
  -slack_max $target -format full -fields {fanout cap slew input_pin net} -digits 1
puts "PATHS END"
