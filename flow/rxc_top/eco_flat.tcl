source [file dirname [info script]]/load.tcl

# One session of the flat-timing ECO round (eco_flat.py runs them) on the
# routed top after the threshold-voltage round.
#
# The top's sign-off times a partition through its timing view, whose pin
# checks hold the partition's own delays at no input slew and without the
# 5% derates; flat timing of both netlists (the project's own check) read
# func setup 58 ps worse than sign-off on the worst path of run
# top-eco-vt-1 (-49.2 ps against +8.6 ps, at u_lane2/mx_a[5]). Every
# failing path started at one of a few top registers whose clock came
# through the tree's last two buffers, and those registers' own inputs had
# over 300 ps to spare. Such a register moves its clock pin up the tree by
# one to three buffers, which eco_flat.py chooses from the flat session:
# the launch comes earlier by those buffers' delay.
#
# The move step also puts a repeater half-way along each long top-level
# wire that eco_flat.py lists on the paths that the moves leave short: a
# BUFx6f takes the wire's far load, so each half of the wire carries less
# delay and the load, often a partition pin, gets a sharp edge.
#
# A register clocked earlier gives less hold to the paths that it launches,
# so the hold steps repair hold afterwards at each mode and corner that
# sign-off times, one a session, on sign-off's parasitics of the layout
# before the moves (the moved clock pins and new cells have none, and read
# as wireless). On run top-eco-flat-1 the func fast step found two scan
# inputs (SI) short of hold behind a moved register, and the repair put its
# delay cell on the register's output net ahead of every load, which cost
# each functional path from it 107 ps at the slow corner. So a hold step
# first gives each scan input short of hold a delay cell of its own, which
# drives that pin alone, and the nets of the moved registers' outputs and
# of the repeaters are dont_touch for the repair that follows.
#
# Environment:
#   TOP_FLAT_STEP         unhold: take hold buffers off failing setup paths (first);
#                         move: apply the moves; hold: repair hold at one scene
#   TOP_FLAT_IN           input database (in TOP_BUILD, without .odb)
#   TOP_FLAT_OUT          output database (in TOP_BUILD, without .odb)
#   TOP_FLAT_MOVES        lines: register level net
#   TOP_FLAT_REPEATERS    lines: net driver_pin {load_pin ...} wire_ps
#   TOP_FLAT_MODE         (hold) func or shift
#   TOP_FLAT_CORNER       (hold) slow, typical or fast
#   TOP_FLAT_PARASITICS   (unhold, hold) sign-off's parasitics folder of the layout before the moves
#   TOP_FLAT_CHANGED      file listing the nets that lost their wires, kept from step to step
#   TOP_FLAT_KEPT         file listing the nets of the setup paths that the unhold step
#                         mended, dont_touch in the hold steps
set ::clock_tree_built 1
set step $::env(TOP_FLAT_STEP)
set input $top_build/$::env(TOP_FLAT_IN).odb
set output $::env(TOP_FLAT_OUT)
set changed_file $::env(TOP_FLAT_CHANGED)
# hold target of the repair, in ps
set hold_margin 3.0
# the unhold step takes the hold buffers off setup paths under this slack
# at the slow corner (ps)
set unhold_margin 0.0
# the repeater, and the delay cells for scan inputs, shortest first
set repeater_cell BUFx6f_ASAP7_75t_L
set scan_delay_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}

read_db $input
if {[[ord::get_db] findLib asap7sc7p5t_28_SL_1x_220121a] eq "NULL"} {
  read_lef $::env(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_SL_1x_220121a.lef
}
set block [ord::get_db_block]
set_routing_layers -signal M2-M7 -clock M4-M7

# the nets without wires so far
set changed [dict create]
if {[file exists $changed_file] && $step ne "unhold"} {
  set file [open $changed_file]
  foreach name [split [string trim [read $file]] \n] {
    if {$name ne ""} {
      dict set changed $name 1
    }
  }
  close $file
}
proc take_wires {net} {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    return
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  dict set ::changed [$net getName] 1
}

# the database keeps a name's brackets escaped
proc db_name {name} {
  return [string map {[ \\[ ] \\]} $name]
}

# a name as sta prints it, from the database's
proc sta_name {name} {
  return [string map {\\[ [ \\] ]} $name]
}

# an instance pin from its full name, the instance's name as sta prints it
proc find_iterm {name} {
  if {![regexp {^(.+)/([^/]+)$} $name -> inst_name pin_name]} {
    error "eco flat: $name names no instance pin"
  }
  set inst [$::block findInst [db_name $inst_name]]
  if {$inst eq "NULL"} {
    error "eco flat: no instance $inst_name"
  }
  set iterm [$inst findITerm $pin_name]
  if {$iterm eq "NULL"} {
    error "eco flat: no pin $pin_name on $inst_name"
  }
  return $iterm
}

proc cell_state {inst} {
  return [list [$inst getLocation] [[$inst getMaster] getName]]
}

# a new cell of the given master that drives the given pin alone from the
# pin's net, placed at x y (dbu); its output net is new
proc split_before {iterm master_name inst_name x y} {
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "eco flat: no cell $master_name"
  }
  set net [$iterm getNet]
  set inst [odb::dbInst_create $::block $master $inst_name]
  set out [odb::dbNet_create $::block ${inst_name}_net]
  take_wires $net
  $iterm disconnect
  $iterm connect $out
  [$inst findITerm A] connect $net
  [$inst findITerm Y] connect $out
  $inst setLocation [expr {int($x)}] [expr {int($y)}]
  $inst setPlacementStatus PLACED
  dict set ::changed [$out getName] 1
  return $inst
}

# Legalises the cells that are new or moved against the state that cells
# holds (name: location and master), each with a site free on either side,
# so that no existing cell's pins lose the access points that their routed
# wires use (the DRT-1231 stops of run top-eco-1 fell next to new cells);
# every net of such a cell loses its wires. Returns their number.
proc legalize_changed {cells} {
  set new_cells {}
  foreach inst [$::block getInsts] {
    if {![dict exists $cells [$inst getName]]} {
      lappend new_cells [sta::find_instance [$inst getName]]
    }
  }
  if {[llength $new_cells]} {
    set_placement_padding -instances $new_cells -left 1 -right 1
  }
  set locked {}
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $cells $name]
        && [dict get $cells $name] eq [cell_state $inst]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  set count 0
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {[dict exists $cells $name] && [dict get $cells $name] eq [cell_state $inst]} {
      continue
    }
    incr count
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL"} {
        take_wires $net
      }
    }
  }
  return $count
}

proc cell_states {} {
  set cells [dict create]
  foreach inst [$::block getInsts] {
    dict set cells [$inst getName] [cell_state $inst]
  }
  return $cells
}

# lines of a list file, each a Tcl list of the given length
proc list_lines {path length} {
  set file [open $path]
  set lines {}
  foreach line [split [read $file] \n] {
    if {[string trim $line] eq ""} {
      continue
    }
    if {[llength $line] != $length} {
      error "eco flat: [file tail $path] has a line of [llength $line] fields: $line"
    }
    lappend lines $line
  }
  close $file
  return $lines
}

# One scene's timing: one corner, the sequential views without the clock
# gate's arc condition, and the parasitics before the constraints, as the
# threshold-voltage round reads them (eco_vt.tcl says why).
proc load_scene {mode corner} {
  set process [dict get {slow SS typical TT fast FF} $corner]
  define_corners $corner
  source $::env(FLOW_HOME)/platforms/asap7/liberty_suppressions.tcl
  suppress_message STA 1111
  file mkdir $::top_build/liberty
  foreach path [asap7_liberty_files {LVT RVT SLVT} $process] {
    if {[string match *_SEQ_* [file tail $path]]} {
      set file [open $path]
      set text [read $file]
      close $file
      set count [regsub -all {(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1} text]
      if {$count == 0} {
        error "eco flat: no clock gate condition found in [file tail $path]"
      }
      set path $::top_build/liberty/flat_[file tail $path]
      set file [open $path.[pid] w]
      puts -nonewline $file $text
      close $file
      file rename -force $path.[pid] $path
    }
    read_liberty -corner $corner $path
  }
  read_liberty -corner $corner $::env(LANE_ABSTRACT)/rxc_lane_$corner.lib
  foreach memory $::top_memories {
    read_liberty -corner $corner $::env(FLOW_HOME)/platforms/asap7/lib/NLDM/$memory.lib
  }
  set_asap7_dont_use
  set_asap7_wire_rc
  read_spef -corner $corner $::env(TOP_FLAT_PARASITICS)/$process.spef
  read_sdc_strictly $::top_flow/$mode.sdc
}

if {$step eq "unhold"} {
  # Hold buffers on failing setup paths come out, and the nets of those
  # paths are kept (dont_touch) in the hold steps, whose repair then puts
  # its delay cells on the branches of the short paths alone. On run
  # make-signoff-10 a hold buffer of the shift hold stage (BUFx4) sat
  # between the port res_ready and its input buffer, ahead of every load:
  # it gave the 13 levels into u_result.words_q[5] 27.9 ps at the slow
  # corner, and sign-off read -15.2 ps there after the threshold-voltage
  # round, with every cell of the path SLVT already. The port's hold paths
  # through it had 17.6 ps (shift, fast) to 24.7 ps (shift, slow) to spare,
  # the shortest into words_q[0], which leaves the long path after three
  # shared gates.
  load_scene func slow
  set before [format "setup WNS %.1f ps, hold WNS %.1f ps" [scene_slack slow max] [scene_slack slow min]]
  puts "eco flat unhold: before, $before"
  global_route -start_incremental
  # the paths first, since a later query frees them
  set paths {}
  foreach end [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
                 -slack_max $unhold_margin] {
    set nets {}
    set buffers {}
    foreach pin [[$end path] pins] {
      set inst [$pin instance]
      if {$inst ne "NULL" && $inst ne [sta::top_instance]} {
        set db_inst [sta::sta_to_db_inst $inst]
        if {[string match hold* [$db_inst getName]]
            && [regexp {^(BUF|HB)} [[$db_inst getMaster] getName]]} {
          lappend buffers [$db_inst getName]
        }
      }
      set net [$pin net]
      if {$net ne "NULL"} {
        lappend nets [get_full_name $net]
      }
    }
    lappend paths [list [get_full_name [$end pin]] [format %.1f [get_property $end slack]] \
                     [lsort -unique $nets] [lsort -unique $buffers]]
  }
  set kept [dict create]
  set removed [dict create]
  foreach path $paths {
    lassign $path endpoint slack nets buffers
    foreach name $nets {
      dict set kept $name 1
    }
    foreach name $buffers {
      if {[dict exists $removed $name]} {
        continue
      }
      set inst [$block findInst $name]
      set in_net [[$inst findITerm A] getNet]
      set out_net [[$inst findITerm Y] getNet]
      if {[llength [$out_net getBTerms]]} {
        error "eco flat unhold: $name drives a port"
      }
      take_wires $in_net
      take_wires $out_net
      foreach iterm [$out_net getITerms] {
        if {[$iterm getInst] ne $inst} {
          $iterm disconnect
          $iterm connect $in_net
        }
      }
      dict set removed $name [list [sta_name [$in_net getName]] [sta_name [$out_net getName]]]
      dict unset changed [$out_net getName]
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $out_net
      puts "eco flat unhold: $name removed from $endpoint ($slack ps), its loads joined to [$in_net getName]"
    }
  }
  # a removed buffer's output net is now its input net
  dict for {name pair} $removed {
    lassign $pair in_name out_name
    if {[dict exists $kept $out_name]} {
      dict unset kept $out_name
      dict set kept $in_name 1
    }
  }
  global_route -end_incremental
  set file [open $::env(TOP_FLAT_KEPT).[pid] w]
  puts $file [join [lsort [dict keys $kept]] \n]
  close $file
  file rename -force $::env(TOP_FLAT_KEPT).[pid] $::env(TOP_FLAT_KEPT)
  set after [format "setup WNS %.1f ps, hold WNS %.1f ps" [scene_slack slow max] [scene_slack slow min]]
  puts "eco flat unhold: [llength $paths] setup paths under $unhold_margin ps, [dict size $removed] hold buffers removed,\
    [dict size $kept] nets kept; after, with the joined nets unextracted, $after"
} elseif {$step eq "move"} {
  global_route -start_incremental
  set moves 0
  foreach line [list_lines $::env(TOP_FLAT_MOVES) 3] {
    lassign $line register level name
    set inst [$block findInst [db_name $register]]
    if {$inst eq "NULL"} {
      error "eco flat: no register $register"
    }
    set iterm [$inst findITerm CLK]
    set net [$block findNet [db_name $name]]
    if {$iterm eq "NULL" || $net eq "NULL"} {
      error "eco flat: no clock pin on $register or no net $name"
    }
    if {[$net getSigType] ne "CLOCK"} {
      error "eco flat: $name is not a clock net"
    }
    set old [$iterm getNet]
    $iterm disconnect
    $iterm connect $net
    take_wires $old
    take_wires $net
    puts "eco flat: $register clock pin from [$old getName] to $name ($level buffers up)"
    incr moves
  }
  puts "eco flat: $moves registers moved"

  # a repeater a net, half-way from the driver to the middle of the loads
  # that it takes over; a load inside a partition is reached at the
  # partition's pin on the net
  set cells [cell_states]
  set repeaters 0
  foreach line [list_lines $::env(TOP_FLAT_REPEATERS) 4] {
    lassign $line name driver_name load_names wire
    set net [$block findNet [db_name $name]]
    if {$net eq "NULL"} {
      error "eco flat: no net $name"
    }
    set driver [find_iterm $driver_name]
    if {[$driver getNet] ne $net} {
      error "eco flat: $driver_name does not drive $name"
    }
    set loads {}
    foreach load_name $load_names {
      if {[regexp {^(u_lane\d)/} $load_name -> partition]} {
        set load {}
        foreach iterm [$net getITerms] {
          if {[[$iterm getInst] getName] eq $partition} {
            lappend load $iterm
          }
        }
        if {[llength $load] != 1} {
          error "eco flat: $name reaches $partition at [llength $load] pins"
        }
        set load [lindex $load 0]
      } else {
        set load [find_iterm $load_name]
      }
      if {[$load getNet] ne $net} {
        error "eco flat: $load_name is not on $name"
      }
      if {$load ni $loads} {
        lappend loads $load
      }
    }
    lassign [$driver getAvgXY] ok x0 y0
    set x1 0
    set y1 0
    set names {}
    foreach load $loads {
      lassign [$load getAvgXY] ok x y
      set x1 [expr {$x1 + $x / double([llength $loads])}]
      set y1 [expr {$y1 + $y / double([llength $loads])}]
      lappend names [[$load getInst] getName]/[[$load getMTerm] getName]
    }
    set x [expr {($x0 + $x1) / 2}]
    set y [expr {($y0 + $y1) / 2}]
    set inst [split_before [lindex $loads 0] $repeater_cell eco_flat_repeater_$repeaters $x $y]
    set out [[$inst findITerm Y] getNet]
    foreach load [lrange $loads 1 end] {
      $load disconnect
      $load connect $out
    }
    puts [format "eco flat: repeater %s on %s from %s to %s (%s ps of wire), at %.1f %.1f um" \
            [$inst getName] $name $driver_name [join $names ", "] $wire [expr {$x / double([$block getDbUnitsPerMicron])}] [expr {$y / double([$block getDbUnitsPerMicron])}]]
    incr repeaters
  }

  if {$repeaters} {
    set changed_cells [legalize_changed $cells]
    puts "eco flat: $repeaters repeaters placed, $changed_cells cells new or moved"
  }
  global_route -end_incremental
} else {
  set mode $::env(TOP_FLAT_MODE)
  set corner $::env(TOP_FLAT_CORNER)
  load_scene $mode $corner

  set cells [cell_states]
  set before [format "setup WNS %.1f ps, hold WNS %.1f ps" [scene_slack $corner max] [scene_slack $corner min]]
  puts "eco flat $mode $corner: before, $before"
  global_route -start_incremental

  # scan inputs short of hold: a delay cell each, next to the pin, the
  # shortest that brings the pin to the target (slack in the libraries'
  # time unit, ps); the path ends are freed by any later query, so the pins
  # are taken first
  set short_pins {}
  foreach end [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 \
                 -slack_max $hold_margin] {
    set pin [get_property $end endpoint]
    if {![get_property $pin is_port] && [get_property $pin lib_pin_name] eq "SI"} {
      lappend short_pins $pin
    }
  }
  set scan_cells 0
  foreach pin $short_pins {
    set name [get_full_name $pin]
    set iterm [find_iterm $name]
    lassign [$iterm getAvgXY] ok x y
    set inst [split_before $iterm [lindex $scan_delay_cells 0] eco_flat_scan_hold_${mode}_${corner}_$scan_cells $x $y]
    set slack_before [get_property $pin slack_min]
    foreach cell_name $scan_delay_cells {
      $inst swapMaster [[ord::get_db] findMaster $cell_name]
      set slack [get_property $pin slack_min]
      if {$slack >= $hold_margin} {
        break
      }
    }
    puts [format "eco flat $mode $corner: %s at %s before the scan input %s, hold slack %.1f ps" \
            [$inst getName] $cell_name $name $slack]
    incr scan_cells
  }

  # the moved registers' outputs and the repeaters' nets stay as they are
  set kept 0
  foreach line [list_lines $::env(TOP_FLAT_MOVES) 3] {
    set inst [$block findInst [db_name [lindex $line 0]]]
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        set_dont_touch [get_nets -of_objects [sta::find_pin [$inst getName]/[[$iterm getMTerm] getName]]]
        incr kept
      }
    }
  }
  foreach inst [$block getInsts] {
    if {[string match eco_flat_repeater_* [$inst getName]]} {
      foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal] || [$iterm isInputSignal]} {
          set_dont_touch [get_nets -of_objects [sta::find_pin [$inst getName]/[[$iterm getMTerm] getName]]]
          incr kept
        }
      }
    }
  }
  # and the nets of the setup paths that lost their hold buffers
  set file [open $::env(TOP_FLAT_KEPT)]
  set names [split [string trim [read $file]] \n]
  close $file
  foreach name $names {
    if {$name ne ""} {
      set net [sta::find_net $name]
      if {$net eq "NULL"} {
        error "eco flat: no net $name, kept by the unhold step"
      }
      set_dont_touch $net
      incr kept
    }
  }
  puts "eco flat $mode $corner: $scan_cells scan inputs delayed, $kept nets dont_touch"
  repair_hold_with_delay_cells $hold_margin
  set new [legalize_changed $cells]
  global_route -end_incremental
  set after [format "setup WNS %.1f ps, hold WNS %.1f ps" [scene_slack $corner max] [scene_slack $corner min]]
  puts "eco flat $mode $corner: $new cells new, moved or resized; after, with their nets unextracted, $after"
}

global_connect
check_supplies_or_fail {VDD VSS}
set file [open $changed_file.[pid] w]
puts $file [join [lsort [dict keys $changed]] \n]
close $file
file rename -force $changed_file.[pid] $changed_file
write_db $top_build/$output.odb
