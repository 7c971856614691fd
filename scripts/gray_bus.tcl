sta::worst_slack_cmd max

# Each first synchronizer stage, from its launch flop. The path starts at
# the flop's output under -ignore_clock_latency, so the launch edge is taken
# from the flop's clock pin.
foreach sync {u_buffer_read.u_write_sync u_buffer_write.u_read_sync} {
  foreach pin [get_pins -quiet $sync.stage*/D] {
    set name [get_full_name $pin]
    set ends [find_timing_paths -to $pin -path_delay max -group_path_count 1]
    if {![llength $ends]} {
      puts "BIT $sync $name none"
      continue
    }
    set end [lindex $ends 0]
    set start [get_property $end startpoint]
    set clock [get_full_name [get_property $end startpoint_clock]]
    set arrival [get_property [lindex [get_property $end points] end] arrival]
    set launched ""
    foreach clock_pin [get_pins -of_objects [$start instance] -filter "direction==input"] {
      if {![get_property $clock_pin is_clock]} {
        continue
      }
      dict for {key seconds} [::clock_arrival::edges [lindex [$clock_pin vertices] 0] rise max] {
        if {[lindex $key 0] eq $clock && [lindex $key 2] eq "rise"} {
          set launched [expr {$seconds * 1e12}]
        }
      }
    }
    if {$launched eq ""} {
      puts "BIT $sync $name none"
      continue
    }
    puts [format "BIT %s %s %s %s %.2f %.2f" $sync $name [get_full_name $start] $clock $launched $arrival]
  }
}
