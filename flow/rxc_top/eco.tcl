source [file dirname [info script]]/load.tcl
source [file dirname [info script]]/clocks.tcl
source [file dirname [info script]]/clock_split.tcl

# The ECO round on the routed top, in sessions of its own, since a session
# holds one mode's constraints. The repair steps read sign-off's
# parasitics of the routed layout (TOP_ECO_PARASITICS, a sign-off run's
# parasitics folder, SS, TT and FF), as the partition's ECO does. The
# flow's own extraction gives the vias no resistance, where sign-off's
# gives them up to 17.2 ohm, and on run top-route-11 sign-off read shift
# hold misses at the typical (-11.7 ps) and slow (-5.6 ps) corners that the
# flow's final report, with two corners loaded on its own extraction, did
# not show. Nets that an earlier step changed keep their old parasitics or
# none.
#   TOP_ECO_STEP=shift  repairs hold in shift at the one corner
#                       TOP_ECO_CORNER. Sign-off loads one corner at a time,
#                       and the port budgets count from the register nearest
#                       the mean clock arrival at the corners loaded: on run
#                       top-route-11, with slow and fast loaded, the flow
#                       read +9.8 ps of shift hold at the slow corner where
#                       sign-off read -5.6 ps, and sign-off's typical corner
#                       missed by 11.7 ps. So shift runs a step for each of
#                       the fast, typical and slow corners, first.
#   TOP_ECO_STEP=func   then puts delay buffers ahead of the clock pins of
#                       top registers that the tree clocks more than 95 ps
#                       before the latest register, splits clock nets whose
#                       registers see too much slew, and repairs slew, setup
#                       and hold in func at the slow and fast corners, so
#                       that it repairs any func setup that the shift steps'
#                       delay cells cost. An earlier order, func first and
#                       shift with every net under 130 ps of func slack held
#                       dont_touch, left -16.5 ps of shift hold at the fast
#                       corner on port paths that it could not touch.
#   TOP_ECO_STEP=route  routes the changed nets of every step in detail.
# Each repair step places its new and resized cells while every other cell
# stays locked, and takes the wires off the nets that changed. On run
# top-route-4's layout an earlier form of this round, which let
# legalisation move every cell, rerouted the whole top (95 minutes of first
# iteration on four threads, 20,342 markers). The final stage takes the
# result with TOP_ROUTED=5_eco.
set ::clock_tree_built 1
set step $::env(TOP_ECO_STEP)
set input $top_build/$::env(TOP_ECO_IN).odb
set output $::env(TOP_ECO_OUT)
set corners [expr {$step eq "shift" ? [list $::env(TOP_ECO_CORNER)] : {slow fast}}]

# detailed route of the changed nets, and the router's marker count
proc route_changed_nets {output} {
  set violations $::top_build/${output}_drc.rpt
  detailed_route -output_drc $violations -droute_end_iter 64 -verbose 1
  if {![file exists $violations]} {
    error "eco: the router wrote no violation report"
  }
  set file [open $violations]
  set markers [regexp -all -line {^\s*violation type:} [read $file]]
  close $file
  global_connect
  check_supplies_or_fail {VDD VSS}
  set file [open $::top_build/$output.rpt w]
  puts $file "eco route: detailed route of the changed nets, $markers violation markers"
  close $file
  puts "eco: detailed route, $markers violation markers"
  if {$markers != 0} {
    write_db $::top_build/${output}_failed.odb
    error "eco: $markers violation markers after the detailed route"
  }
  write_db $::top_build/$output.odb
}

if {$step eq "route"} {
  read_db $input
  set_routing_layers -signal M2-M7 -clock M4-M7
  route_changed_nets $output
} else {

  # SLVT joins the ECO's cells. On run top-route-11 the func setup misses all
  # lie on the wire-heavy paths from u_pass.current_slot[1] into partition
  # 2's mx_a pins (-74.7 ps extracted), whose cells are LVT already, and the
  # func step's repair with LVT and RVT took them only to -27.9 ps on its
  # estimate. The specification allows SLVT up to 25% of the cells. The
  # database and the SLVT layouts come first: a Liberty cell read before its
  # LEF master is marked dont_use (ORD-2056), and the repair then swapped no
  # cell to SLVT.
  read_db $input
  if {[[ord::get_db] findLib asap7sc7p5t_28_SL_1x_220121a] eq "NULL"} {
    read_lef $::env(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_SL_1x_220121a.lef
  }
  set top_vts {LVT RVT SLVT}
  # The kit's clock gate (ICG) has a falling-only arc whose condition
  # OpenSTA lets disable its default arc, so a gate whose SE is held at 1,
  # as in shift, passes no rising edge and its registers go untimed, while
  # sign-off times them from a copy of the sequential views without that
  # condition. On run top-route-11 sign-off's typical shift miss
  # (cmd_data[63] into u_command.g_entry[1].entry_q[63], -11.7 ps) lies
  # behind such a gate, and the flow's session on the same layout and
  # parasitics read no path there. The sequential views are read from such
  # a copy here too, in every step.
  define_corners {*}$corners
  source $::env(FLOW_HOME)/platforms/asap7/liberty_suppressions.tcl
  suppress_message STA 1111
  file mkdir $top_build/liberty
  foreach corner $corners {
    foreach path [asap7_liberty_files $top_vts [dict get {slow SS typical TT fast FF} $corner]] {
      if {[string match *_SEQ_* [file tail $path]]} {
        set file [open $path]
        set text [read $file]
        close $file
        set count [regsub -all {(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1} text]
        if {$count == 0} {
          error "eco: no clock gate condition found in [file tail $path]"
        }
        set path $top_build/liberty/[file tail $path]
        set file [open $path w]
        puts -nonewline $file $text
        close $file
      }
      read_liberty -corner $corner $path
    }
  }
  foreach corner $corners {
    read_liberty -corner $corner $::env(LANE_ABSTRACT)/rxc_lane_$corner.lib
    foreach memory $top_memories {
      read_liberty -corner $corner $::env(FLOW_HOME)/platforms/asap7/lib/NLDM/$memory.lib
    }
  }
  set_asap7_dont_use
  set_asap7_wire_rc
  # The parasitics come before the constraints, as in sign-off's session: the
  # port budgets count from a register chosen by the clock arrivals when the
  # constraints are read.
  foreach corner $corners {
    read_spef -corner $corner $::env(TOP_ECO_PARASITICS)/[dict get {slow SS typical TT fast FF} $corner].spef
  }
  read_sdc_strictly $top_flow/$step.sdc
  set_routing_layers -signal M2-M7 -clock M4-M7

  set report $top_build/$output.rpt
  close [open $report w]
  if {$step eq "func"} {
    write_timing_report $report "$step: before the ECO step (extracted)" 10
  }
  report_checks -path_delay min -scenes $corners -group_path_count 5 -sort_by_slack \
    -format full_clock_expanded -fields {fanout capacitance slew} -digits 1 >> $report
  proc figures {} {
    set words {}
    foreach corner $::corners {
      lappend words "$corner setup WNS [scene_slack $corner max] ps, hold WNS [scene_slack $corner min] ps"
    }
    lappend words "slew violations [sta::max_slew_violation_count], capacitance violations [sta::max_capacitance_violation_count]"
    return [join $words ", "]
  }
  set before [figures]
  puts "eco $step: before, $before"

  set block [ord::get_db_block]
  set cells {}
  foreach inst [$block getInsts] {
    dict set cells [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
  }

  global_route -start_incremental
  if {$step eq "func"} {
    # The clock tree's skew limit is 100 ps at the slow corner across the top's
    # registers and the partitions'. On run top-route-9 one register,
    # u_window.entry_q[0][19], hung on a branch buffer of the tree rather than
    # a leaf, and was clocked 26 ps before every other top register, which
    # set the skew at 117.7 ps. A register more than 95 ps before the latest
    # gets BUFx2 delay buffers ahead of its clock pin, up to three.
    for {set round 1} {$round <= 3} {incr round} {
      set arrivals [core_clock_arrivals slow]
      lassign [lane_insertion_ps slow] inner_min inner_max
      set latest [expr {[lindex [range_of [dict get $arrivals flop]] 1]}]
      foreach pair [dict get $arrivals lane] {
        set latest [expr {max($latest, [lindex $pair 1] + $inner_max)}]
      }
      set early {}
      foreach pair [dict get $arrivals flop] {
        if {[lindex $pair 1] < $latest - 95} {
          lappend early $pair
        }
      }
      puts "eco func: clock round $round, latest register [format %.1f $latest] ps, [llength $early] top registers more than 95 ps before it"
      if {![llength $early]} {
        break
      }
      foreach pair $early {
        lassign $pair pin arrival
        set name [string map {/ _ . _ [ _ ] _ $ _ \\ {}} [file dirname $pin]]
        insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins [get_pins $pin] \
          -buffer_name clk_skew_${round}_$name -net_name clk_skew_net_${round}_$name
        puts "eco func: clock delay buffer $round ahead of $pin ([format %.1f $arrival] ps)"
      }
    }
    # Sign-off's clock slew limit is 60 ps at the typical corner. On run
    # top-route-11 a branch buffer of the tree,
    # clkbuf_3_7__f_clknet_clk_spine_0_1_1_regs (BUFx12f), drove 23
    # registers of u_result and u_command directly, and sign-off read up to
    # 79.9 ps at their clock pins. A clock net whose register sinks read
    # over 60 ps at the slow corner, whose slews are the larger, has its
    # registers split in two halves by position, each behind a BUFx12f of
    # its own at the half's centre.
    set split [split_slow_clock_nets 60 clk_slew]
    puts "eco func: $split clock nets split"
    # Slew first (37 pins over the limit in run signoff-top-1), then setup,
    # then hold. The held scan controls are freed for repair_design, as in
    # the global-route stage, so that their trees are sized as well.
    set held [get_ports {scan_en scan_mode}]
    unset_case_analysis $held
    repair_design -slew_margin 10
    set_case_analysis 0 $held
    # With SLVT, the first round stopped at +0.4 ps on the extraction with
    # the new cells estimated (run top-route-11); the rerouted nets may read
    # worse, so the repair aims 15 ps above zero.
    repair_timing -setup -repair_tns 100 -setup_margin 15
    repair_hold_with_delay_cells 10
  } else {
    # Hold in shift, with delay cells; setup in shift has microseconds to
    # give, and the func step that follows repairs func setup.
    repair_hold_with_delay_cells 10
  }

  # Legalisation moves the new and resized cells only.
  set locked {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $cells $name]
        && [dict get $cells $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose

  # Nets of new, moved or resized cells lose their wires, so that the router
  # takes them again.
  set changed {}
  set moved 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $cells $name] && [dict get $cells $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} {
      continue
    }
    incr moved
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set changed [$net getName] $net
      }
    }
  }
  dict for {name net} $changed {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "eco $step: $moved cells new, moved or resized, [dict size $changed] nets to route again"
  global_route -end_incremental -congestion_report_file $top_build/${output}_congestion.rpt
  global_connect
  check_supplies_or_fail {VDD VSS}
  check_macros_or_fail
  set after [figures]
  puts "eco $step: after, with the changed nets unextracted, $after"
  set file [open $report a]
  puts $file "\neco step $step: $moved cells new, moved or resized, [dict size $changed] nets to route again"
  puts $file "before: $before"
  puts $file "after, with the changed nets unextracted: $after"
  close $file

  write_db $top_build/$output.odb
}
