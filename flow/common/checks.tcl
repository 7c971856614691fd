# Fails on anything that check_setup finds, except input ports that the
# caller names (patterns), which are bounded by other means.
proc check_constraints_or_fail {report {inputs_without_delay {}}} {
  check_setup -verbose > $report
  set file [open $report]
  set lines [split [read $file] "\n"]
  close $file

  set problems {}
  set topic ""
  foreach line $lines {
    if {[regexp {^Warning: (.*)$} $line -> topic]} {
      if {![string match "*input ports missing set_input_delay*" $topic]} {
        lappend problems $topic
      }
      continue
    }
    set name [string trim $line]
    if {$name eq "" || ![string match "*input ports missing set_input_delay*" $topic]} {
      continue
    }
    set allowed 0
    foreach pattern $inputs_without_delay {
      if {[string match $pattern $name]} {
        set allowed 1
      }
    }
    if {!$allowed} {
      lappend problems "input $name has no delay"
    }
  }
  if {[llength $problems]} {
    error "constraints: [llength $problems] problems, first: [lrange $problems 0 9]"
  }
  puts "constraints: check_setup clean ([llength $inputs_without_delay] input patterns bounded otherwise)"
}

proc unconnected_supply_pins {} {
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        incr count
      }
    }
  }
  return $count
}

proc check_supplies_or_fail {nets} {
  set loose [unconnected_supply_pins]
  if {$loose > 0} {
    error "supplies: $loose supply pins are not connected"
  }
  foreach net $nets {
    if {[catch {check_power_grid -net $net} message]} {
      error "supplies: check_power_grid -net $net failed: $message"
    }
  }
  puts "supplies: every supply pin connected, grids of $nets checked"
}

# Macros must be placed and fixed inside the core, apart from each other.
proc check_macros_or_fail {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set macros {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set name [$inst getName]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      error "macros: $name is not fixed ([$inst getPlacementStatus])"
    }
    set box [$inst getBBox]
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      error "macros: $name lies outside the core"
    }
    foreach other $macros {
      set other_box [$other getBBox]
      if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
          [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
        error "macros: $name overlaps [$other getName]"
      }
    }
    lappend macros $inst
  }
  puts "macros: [llength $macros] placed legally"
}

# Every path between two clocks must carry a path delay bound, since the
# clocks are asynchronous and a plain setup check between them is meaningless.
proc check_clock_crossings_or_fail {clocks} {
  set bounded 0
  foreach from $clocks {
    foreach to $clocks {
      if {$from eq $to} {
        continue
      }
      set ends [find_timing_paths -from [get_clocks $from] -to [get_clocks $to] -path_delay max \
        -group_path_count 1000000 -endpoint_path_count 1]
      foreach end $ends {
        if {![$end is_path_delay]} {
          error "crossings: [get_full_name [$end pin]] is reached from $from to $to without a bound"
        }
        incr bounded
      }
    }
  }
  puts "crossings: $bounded endpoints between [join $clocks {, }], all bounded"
}
