# Clock nets whose register clock pins read more than $limit ps of slew
# (slew_max, the slowest corner loaded) have their registers split in two
# halves by x, each behind a BUFx12f of its own placed at the half's centre
# (PLACED, for the caller's legalisation). New cells and nets are named
# ${prefix}_N_0 and ${prefix}_net_N_0 (and _1). Returns the number of nets
# split, and prints each.
proc split_slow_clock_nets {limit prefix} {
  set block [ord::get_db_block]
  set split 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set sinks {}
    set worst 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] ne "CLK"} {
        continue
      }
      set pin [get_pins [$iterm getName /]]
      set slew [get_property $pin slew_max]
      set worst [expr {max($worst, $slew)}]
      lassign [$iterm getAvgXY] found x y
      lappend sinks [list $pin $x $y $iterm]
    }
    if {$worst <= $limit || [llength $sinks] < 2} {
      continue
    }
    set sinks [lsort -integer -index 1 $sinks]
    set half [expr {[llength $sinks] / 2}]
    set index 0
    foreach group [list [lrange $sinks 0 [expr {$half - 1}]] [lrange $sinks $half end]] {
      set cx [expr {[tcl::mathop::+ {*}[lmap sink $group {lindex $sink 1}]] / [llength $group]}]
      set cy [expr {[tcl::mathop::+ {*}[lmap sink $group {lindex $sink 2}]] / [llength $group]}]
      insert_buffer -buffer_cell BUFx12f_ASAP7_75t_L -load_pins [lmap sink $group {lindex $sink 0}] \
        -buffer_name ${prefix}_${split}_$index -net_name ${prefix}_net_${split}_$index
      # the buffer that now drives the group (insert_buffer may number
      # the name that it is given)
      set driver [[[lindex $group 0 3] getNet] getFirstOutput]
      if {$driver eq "NULL" || [[[$driver getInst] getMaster] getName] ne "BUFx12f_ASAP7_75t_L"
          || [$driver getInst] eq [[$net getFirstOutput] getInst]} {
        error "clock: no new clock buffer drives [lindex $group 0 0]"
      }
      set buffer [$driver getInst]
      $buffer setLocation [expr {int($cx)}] [expr {int($cy)}]
      $buffer setPlacementStatus PLACED
      incr index
    }
    puts "clock: clock net [$net getName], [llength $sinks] registers up to [format %.1f $worst] ps of slew, split in two"
    incr split
  }
  return $split
}
