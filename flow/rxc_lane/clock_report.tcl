# Insertion and skew of each clock at its registers, from the latencies
# that the SDC's port budgets use (clock gates are no sinks there).
proc clock_tree_figures {clocks} {
  set lines {}
  set latencies [::clock_arrival::latencies]
  foreach clock $clocks {
    if {![dict exists $latencies $clock]} {
      error "clocks: $clock reaches no register with a propagated latency"
    }
    set times {}
    dict for {pin corners} [dict get $latencies $clock] {
      dict for {corner seconds} $corners {
        dict lappend times $corner [expr {$seconds * 1e12}]
      }
    }
    dict for {corner values} $times {
      set low [tcl::mathfunc::min {*}$values]
      set high [tcl::mathfunc::max {*}$values]
      set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
      lappend lines [format "%-10s %-5s registers %5d  insertion %6.1f ps  earliest %6.1f ps  mean %6.1f ps  skew %5.1f ps" \
        $clock $corner [llength $values] $high $low $mean [expr {$high - $low}]]
    }
  }
  return $lines
}

# worst slew at any register clock pin over the loaded corners
proc clock_pin_slew_worst {} {
  set worst 0
  set worst_pin ""
  foreach pin [sta::all_registers -clock_pins] {
    set slew [get_property $pin slew_max]
    if {$slew > $worst} {
      set worst $slew
      set worst_pin [get_full_name $pin]
    }
  }
  return [list $worst $worst_pin]
}
