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
# A register clocked earlier gives less hold to the paths that it launches,
# so the hold steps repair hold afterwards at each mode and corner that
# sign-off times, one a session, on sign-off's parasitics of the layout
# before the moves (the moved clock pins and new cells have none, and read
# as wireless).
#
# Environment:
#   TOP_FLAT_STEP         move: apply the moves; hold: repair hold at one scene
#   TOP_FLAT_IN           input database (in TOP_BUILD, without .odb)
#   TOP_FLAT_OUT          output database (in TOP_BUILD, without .odb)
#   TOP_FLAT_MOVES        (move) lines: register level net
#   TOP_FLAT_MODE         (hold) func or shift
#   TOP_FLAT_CORNER       (hold) slow, typical or fast
#   TOP_FLAT_PARASITICS   (hold) sign-off's parasitics folder of the layout before the moves
#   TOP_FLAT_CHANGED      file listing the nets that lost their wires, kept from step to step
set ::clock_tree_built 1
set step $::env(TOP_FLAT_STEP)
set input $top_build/$::env(TOP_FLAT_IN).odb
set output $::env(TOP_FLAT_OUT)
set changed_file $::env(TOP_FLAT_CHANGED)
# hold target of the repair, in ps
set hold_margin 3.0

read_db $input
if {[[ord::get_db] findLib asap7sc7p5t_28_SL_1x_220121a] eq "NULL"} {
  read_lef $::env(FLOW_HOME)/platforms/asap7/lef/asap7sc7p5t_28_SL_1x_220121a.lef
}
set block [ord::get_db_block]
set_routing_layers -signal M2-M7 -clock M4-M7

# the nets without wires so far
set changed [dict create]
if {[file exists $changed_file] && $step ne "move"} {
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

if {$step eq "move"} {
  global_route -start_incremental
  set file [open $::env(TOP_FLAT_MOVES)]
  set moves 0
  foreach line [split [read $file] \n] {
    if {[llength $line] != 3} {
      continue
    }
    lassign $line register level name
    # the database keeps a name's brackets escaped
    set inst [$block findInst [string map {[ \\[ ] \\]} $register]]
    if {$inst eq "NULL"} {
      error "eco flat: no register $register"
    }
    set iterm [$inst findITerm CLK]
    set net [$block findNet [string map {[ \\[ ] \\]} $name]]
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
  close $file
  global_route -end_incremental
  puts "eco flat: $moves registers moved"
} else {
  set mode $::env(TOP_FLAT_MODE)
  set corner $::env(TOP_FLAT_CORNER)
  set process [dict get {slow SS typical TT fast FF} $corner]
  # one corner, the sequential views without the clock gate's arc
  # condition, and the parasitics before the constraints, as the
  # threshold-voltage round reads them (eco_vt.tcl says why)
  define_corners $corner
  source $::env(FLOW_HOME)/platforms/asap7/liberty_suppressions.tcl
  suppress_message STA 1111
  file mkdir $top_build/liberty
  foreach path [asap7_liberty_files {LVT RVT SLVT} $process] {
    if {[string match *_SEQ_* [file tail $path]]} {
      set file [open $path]
      set text [read $file]
      close $file
      set count [regsub -all {(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1} text]
      if {$count == 0} {
        error "eco flat: no clock gate condition found in [file tail $path]"
      }
      set path $top_build/liberty/flat_[file tail $path]
      set file [open $path.[pid] w]
      puts -nonewline $file $text
      close $file
      file rename -force $path.[pid] $path
    }
    read_liberty -corner $corner $path
  }
  read_liberty -corner $corner $::env(LANE_ABSTRACT)/rxc_lane_$corner.lib
  foreach memory $top_memories {
    read_liberty -corner $corner $::env(FLOW_HOME)/platforms/asap7/lib/NLDM/$memory.lib
  }
  set_asap7_dont_use
  set_asap7_wire_rc
  read_spef -corner $corner $::env(TOP_FLAT_PARASITICS)/$process.spef
  read_sdc_strictly $top_flow/$mode.sdc

  set cells {}
  foreach inst [$block getInsts] {
    dict set cells [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
  }
  set before [format "setup WNS %.1f ps, hold WNS %.1f ps" [scene_slack $corner max] [scene_slack $corner min]]
  puts "eco flat $mode $corner: before, $before"
  global_route -start_incremental
  repair_hold_with_delay_cells $hold_margin
  # Legalisation moves the new cells only, each with a site free on either
  # side, so that no existing cell's pins lose the access points that their
  # routed wires use (the DRT-1231 stops of run top-eco-1 fell next to new
  # cells).
  set new_cells {}
  foreach inst [$block getInsts] {
    if {![dict exists $cells [$inst getName]]} {
      lappend new_cells [sta::find_instance [$inst getName]]
    }
  }
  if {[llength $new_cells]} {
    set_placement_padding -instances $new_cells -left 1 -right 1
  }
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
  set new 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $cells $name] && [dict get $cells $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} {
      continue
    }
    incr new
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL"} {
        take_wires $net
      }
    }
  }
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
