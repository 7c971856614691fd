# late latency of the active edge at every register and memory clock pin
sta::worst_slack_cmd max
set groups {}
foreach pin [all_registers -clock_pins] {
  set vertex [lindex [$pin vertices] 0]
  set edge [::clock_arrival::active_edge $vertex]
  if {$edge eq ""} {
    continue
  }
  set latency {}
  dict for {key seconds} [::clock_arrival::edges $vertex $edge max] {
    set clock [lindex $key 0]
    if {![dict exists $latency $clock] || $seconds > [dict get $latency $clock]} {
      dict set latency $clock $seconds
    }
  }
  set name [get_full_name $pin]
  set level top
  regexp {^(u_lane\d+)/} $name -> level
  dict for {clock seconds} $latency {
    set key [list $clock $level]
    if {![dict exists $groups $key]} {
      dict set groups $key [list 0 $seconds $name $seconds $name]
    }
    lassign [dict get $groups $key] count high high_pin low low_pin
    if {$seconds > $high} {
      set high $seconds
      set high_pin $name
    }
    if {$seconds < $low} {
      set low $seconds
      set low_pin $name
    }
    dict set groups $key [list [incr count] $high $high_pin $low $low_pin]
  }
}
dict for {key values} $groups {
  lassign $values count high high_pin low low_pin
  puts [format "SINKS %s %s %d %.1f %s %.1f %s" {*}$key $count \
    [expr {$high * 1e12}] $high_pin [expr {$low * 1e12}] $low_pin]
}

# lane clock at each partition pin, taken at the driver of the pin's net
foreach instance $rxc(lanes) {
  set net [[get_pins $instance/lane_rclk] net]
  set pins [$net connected_pin_iterator]
  set drivers {}
  while {[$pins has_next]} {
    set pin [$pins next]
    set direction [sta::pin_direction $pin]
    if {([$pin is_leaf] && $direction eq "output") || ([$pin is_top_level_port] && $direction eq "input")} {
      lappend drivers $pin
    }
  }
  $pins finish
  if {[llength $drivers] != 1} {
    error "$instance/lane_rclk has [llength $drivers] drivers"
  }
  set driver [lindex $drivers 0]
  set vertex [lindex [$driver vertices] end]
  dict for {key seconds} [::clock_arrival::edges $vertex rise max] {
    lassign $key clock corner transition
    if {$transition eq "rise"} {
      puts [format "ROOT %s %s %.1f %s" $instance $clock [expr {$seconds * 1e12}] [get_full_name $driver]]
    }
  }
}
