set flow [file dirname [file normalize [info script]]]
set build $::env(LANE_BUILD)
set mode $::env(ECO_MODE)
set parasitics $::env(ECO_PARASITICS)
foreach part {views strict_sdc checks reports} {
  source $flow/../common/$part.tcl
}

# The round starts from the routed database, which carries the same nets as
# the filled one that sign-off extracted. In shift the port budgets count
# from the register nearest the mean arrival of both domains, which depends
# on the corners loaded, so the fast corner is loaded alone, as sign-off
# does.
set corners [expr {$mode eq "shift" ? {fast} : {slow fast}}]
load_asap7_design {LVT RVT SLVT} $corners $build/5_route.odb
set ::clock_tree_built 1
read_sdc_strictly $flow/$mode.sdc
set_routing_layers -signal M2-M6 -clock M4-M6
foreach corner $corners {
  read_spef -corner $corner $parasitics/[dict get {slow SS fast FF} $corner].spef
}
set block [ord::get_db_block]
set before [lmap corner $corners {format "%s setup WNS %s ps, hold WNS %s ps" $corner [scene_slack $corner max] [scene_slack $corner min]}]
set cells {}
foreach inst [$block getInsts] {
  dict set cells [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}

# repair
global_route -start_incremental

# reset ports
# Both resets are held by case analysis in shift and bounded by a maximum
# delay in func, so no repair buffers them, but every switching port needs
# a buffer of its own. A port that already drives a lone buffer is left.
foreach port {core_rst_n lane_rst_n} {
  set net [[$block findBTerm $port] getNet]
  set loads [$net getITerms]
  if {[llength $loads] == 1 && [string match BUF* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
    continue
  }
  insert_buffer -net [$net getName] -buffer_cell BUFx2_ASAP7_75t_R -buffer_name ${port}_buffer
  puts "eco: ${port}_buffer inserted ahead of [llength $loads] loads"
}

repair_timing -setup -repair_tns 100
repair_timing -hold -hold_margin 10
detailed_placement
check_placement -verbose

# Nets of new, moved or resized cells lose their wires, so that the
# router takes them again.
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $cells $name] && [dict get $cells $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} {
    continue
  }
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
puts "eco: [dict size $changed] nets routed again"
global_route -end_incremental
global_connect

# detailed route
detailed_route -output_drc $build/5_eco_drc.rpt -droute_end_iter 64 -verbose 1
write_db $build/5_eco.odb

set markers 0
set file [open $build/5_eco_drc.rpt]
foreach line [split [read $file] "\n"] {
  if {[string match "violation type:*" [string trim $line]]} {
    incr markers
  }
}
close $file
set report [open $build/5_eco.rpt w]
puts $report "eco in $mode on sign-off parasitics: [dict size $changed] nets routed again, $markers markers"
puts $report "before: [join $before {, }]"
close $report
