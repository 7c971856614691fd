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
