# In shift, scan_en holds each scan flop's SE at 1, so the flop stores SI and
# the value at its D pin is not stored (the cell's function: SE ? SI : D).
# The kit's scan flops give their D checks Liberty conditions on !SE, which
# the case analysis turns off, but each also carries an unconditioned copy
# of the check that sta keeps. Paths to the D pin are set false for each
# scan flop whose SE the case analysis holds at 1, shown by the simulated
# value on that pin; a scan flop whose SE is not held at 1 would not shift,
# and the count below reports it. SI, the scan ports, non-scan flops and
# every other check stay timed.
if {[info exists rxc(scan_d_free)] && $rxc(scan_d_free)} {
  set scan_refs {}
  set scan 0
  set d_pins {}
  foreach instance [get_cells -hierarchical *] {
    set ref [get_property $instance ref_name]
    if {![dict exists $scan_refs $ref]} {
      dict set scan_refs $ref [expr {[llength [get_lib_pins -quiet */$ref/SI]] > 0
                                     && [llength [get_lib_pins -quiet */$ref/SE]] > 0
                                     && [llength [get_lib_pins -quiet */$ref/D]] > 0}]
    }
    if {![dict get $scan_refs $ref]} {
      continue
    }
    incr scan
    set enable [get_pins -of_objects $instance -filter "lib_pin_name == SE"]
    if {[sta::pin_sim_logic_value $enable] eq "1"} {
      lappend d_pins [get_pins -of_objects $instance -filter "lib_pin_name == D"]
    }
  }
  if {[llength $d_pins]} {
    set_false_path -to $d_pins
  }
  puts "SCAN_D [llength $d_pins] $scan"
}

# Both sides are brought up to date before any path search. A search that
# started the update itself crashed sta 3.1 on the flat design in shift.
set worst(setup) [sta::worst_slack_cmd max]
set worst(hold) [sta::worst_slack_cmd min]

# worst path of each check, in ps
foreach {check side} {setup max hold min} {
  set ends [find_timing_paths -path_delay $side -group_path_count 1 -sort_by_slack]
  if {![llength $ends]} {
    puts "SLACK $check none"
    continue
  }
  set end [lindex $ends 0]
  puts [format "SLACK %s %.1f %s %s %.1f" $check [expr {$worst($check) * 1e12}] \
    [get_full_name [get_property $end endpoint]] [get_full_name [get_property $end startpoint]] \
    [expr {[sta::total_negative_slack_cmd $side] * 1e12}]]
}
