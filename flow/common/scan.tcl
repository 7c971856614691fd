proc scan_twin_name {master_name} {
  if {[regexp {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$} $master_name -> drive vt]} {
    return SDFHx${drive}_ASAP7_75t_$vt
  }
  return ""
}

# SDFH has two more pins than DFFHQN, so swapMaster can't be used: each
# flop is rebuilt under its own name with the same nets.
proc swap_to_scan_flops {enable_port} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set enable_net [[$block findBTerm $enable_port] getNet]
  set count 0
  foreach inst [$block getInsts] {
    set twin_name [scan_twin_name [[$inst getMaster] getName]]
    if {$twin_name eq ""} {
      continue
    }
    set twin [$db findMaster $twin_name]
    set name [$inst getName]
    set nets {}
    foreach pin {CLK D QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    set location [$inst getLocation]
    set status [$inst getPlacementStatus]
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block $twin $name]
    dict for {pin net} $nets {
      if {$net ne "NULL"} {
        [$scan findITerm $pin] connect $net
      }
    }
    [$scan findITerm SE] connect $enable_net
    if {$status ne "NONE" && $status ne "UNPLACED"} {
      $scan setLocation {*}$location
      $scan setPlacementStatus $status
    }
    incr count
  }
  return $count
}

proc scan_flops {} {
  set flops {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      lappend flops $inst
    }
  }
  return $flops
}

proc flop_driving {net} {
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    return ""
  }
  return [$driver getInst]
}

# the flop that drives pin, looking back through at most two buffers or inverters
proc flop_behind {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  for {set level 0} {$level < 3 && $net ne "NULL"} {incr level} {
    set driver [flop_driving $net]
    if {$driver eq ""} {
      return ""
    }
    set master [[$driver getMaster] getName]
    if {[regexp {^(DFF|SDF)} $master]} {
      return $driver
    }
    if {![regexp {^(BUF|INV)x} $master]} {
      return ""
    }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

# Pairs each synchronizer first stage (a flop whose D comes from a flop in
# another domain) with the flop that it feeds, so that a chain passes from
# the first stage straight into the second and never ends on it.
proc scan_units {flops domain_of} {
  set feeds {}
  set launch_of {}
  foreach flop $flops {
    set launch [flop_behind $flop D]
    if {$launch ne ""} {
      dict set launch_of [$flop getName] [$launch getName]
      dict lappend feeds [$launch getName] $flop
    }
  }
  set second_of {}
  foreach flop $flops {
    set name [$flop getName]
    if {![dict exists $launch_of $name]} {
      continue
    }
    set launch [dict get $launch_of $name]
    if {![dict exists $domain_of $launch] || [dict get $domain_of $launch] eq [dict get $domain_of $name]} {
      continue
    }
    if {![dict exists $feeds $name] || [llength [dict get $feeds $name]] != 1} {
      error "synchronizer first stage $name does not feed exactly one scan flop"
    }
    dict set second_of $name [lindex [dict get $feeds $name] 0]
  }
  set seconds [lmap second [dict values $second_of] {$second getName}]
  set units {}
  foreach flop $flops {
    set name [$flop getName]
    if {$name in $seconds} {
      continue
    }
    if {[dict exists $second_of $name]} {
      lappend units [list $flop [dict get $second_of $name]]
    } else {
      lappend units [list $flop]
    }
  }
  return $units
}

proc unit_location {unit} {
  set box [[lindex $unit 0] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc unit_size {units} {
  set size 0
  foreach unit $units {
    incr size [llength $unit]
  }
  return $size
}

# Splits units into count groups of about equal flop counts, west to east.
proc split_units_by_x {units count} {
  set sorted [lsort -integer -index 0 [lmap unit $units {list [lindex [unit_location $unit] 0] $unit}]]
  set total [unit_size $units]
  set groups {}
  set group {}
  set taken 0
  foreach entry $sorted {
    lappend group [lindex $entry 1]
    incr taken [llength [lindex $entry 1]]
    if {[llength $groups] < $count - 1 && $taken >= $total * ([llength $groups] + 1) / $count} {
      lappend groups $group
      set group {}
    }
  }
  lappend groups $group
  return $groups
}

# Serpentine order in bands of band_height (dbu), north to south (down)
# or south to north (up).
proc order_units_by_location {units band_height {direction down}} {
  set sign [expr {$direction eq "down" ? -1 : 1}]
  set keyed {}
  foreach unit $units {
    lassign [unit_location $unit] x y
    lappend keyed [list [expr {$sign * ($y / $band_height)}] $x $unit]
  }
  set ordered {}
  set band_units {}
  set current ""
  foreach entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
    lassign $entry band x unit
    if {$band ne $current && $band_units ne ""} {
      lappend ordered $band_units
      set band_units {}
    }
    set current $band
    lappend band_units $unit
  }
  if {$band_units ne ""} {
    lappend ordered $band_units
  }
  set chain {}
  set reverse 0
  foreach band_units $ordered {
    if {$reverse} {
      set band_units [lreverse $band_units]
    }
    foreach unit $band_units {
      lappend chain {*}$unit
    }
    set reverse [expr {!$reverse}]
  }
  return $chain
}

proc stitch_scan_chain {in_port out_port flops} {
  set block [ord::get_db_block]
  set in_net [[$block findBTerm $in_port] getNet]
  [[lindex $flops 0] findITerm SI] connect $in_net
  for {set i 1} {$i < [llength $flops]} {incr i} {
    set previous [[[lindex $flops [expr {$i - 1}]] findITerm QN] getNet]
    [[lindex $flops $i] findITerm SI] connect $previous
  }

  # The port keeps its own net and the buffer that synthesis put on it, which
  # now takes the last flop. Moving the port onto the flop's net instead left
  # the buffer driving a net of the port's name, which the written netlist
  # joins to the port, so the chain's last flop read as a constant there.
  set last [[[lindex $flops end] findITerm QN] getNet]
  set out_net [[$block findBTerm $out_port] getNet]
  set driver [$out_net getFirstOutput]
  if {$driver eq "NULL"} {
    error "scan: $out_port has no driver to take the chain's end"
  }
  set driver_inst [$driver getInst]
  if {[string match TIE* [[$driver_inst getMaster] getName]]} {
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] ${out_port}_buffer]
    $buffer setLocation {*}[$driver_inst getLocation]
    $buffer setPlacementStatus PLACED
    $driver disconnect
    odb::dbInst_destroy $driver_inst
    [$buffer findITerm Y] connect $out_net
    set input [$buffer findITerm A]
  } elseif {[regexp {^BUF} [[$driver_inst getMaster] getName]]} {
    set input [$driver_inst findITerm A]
  } else {
    error "scan: $out_port is driven by [$driver_inst getName], not a tie cell or a buffer"
  }
  set tie_net [$input getNet]
  $input connect $last

  # the tie cell goes once nothing else reads it
  if {$tie_net ne "NULL" && $tie_net ne $out_net} {
    set readers 0
    set ties {}
    foreach iterm [$tie_net getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend ties [$iterm getInst]
      } else {
        incr readers
      }
    }
    if {$readers == 0 && [llength [$tie_net getBTerms]] == 0} {
      foreach tie $ties {
        if {[string match TIE* [[$tie getMaster] getName]]} {
          odb::dbInst_destroy $tie
        }
      }
      odb::dbNet_destroy $tie_net
    }
  }
}


# Chains start and end at the north edge, where the scan ports are: down
# the west half of the units, back up the east half.
proc order_units_north_loop {units band_height} {
  set xs [lsort -integer [lmap unit $units {lindex [unit_location $unit] 0}]]
  set middle [lindex $xs [expr {[llength $xs] / 2}]]
  set west {}
  set east {}
  foreach unit $units {
    if {[lindex [unit_location $unit] 0] < $middle} {
      lappend west $unit
    } else {
      lappend east $unit
    }
  }
  return [concat [order_units_by_location $west $band_height down] \
    [order_units_by_location $east $band_height up]]
}
