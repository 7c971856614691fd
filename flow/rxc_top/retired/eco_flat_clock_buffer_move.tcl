# The clock buffer move of the flat-timing ECO round's move step, as it ran
# inside flow/rxc_top/eco_flat.tcl from commit 90f4532 (and again from
# a154a16 to 22b5412), after the repeaters and before the legalisation, with
# driver_reach set to 40.0 (um) and move_nets holding the nets that moved
# clock pins joined. It is kept here only as a record and runs nowhere: on
# run make-signoff-11 the moved BUFx12f's long input wire hung on the BUFx2
# ahead of it, the registers below were clocked about 33 ps later, and the
# round's layout read func setup -12.2 ps and port skew 47.36 ps against
# 47.05 ps. The round's choice of moves (eco_flat.py) now costs the slew at a
# moved pin and keeps clock pins off such nets.

  # A clock buffer that stands more than driver_reach from every load of a
  # net that a moved pin joined moves to the middle of those loads, so that
  # the long wire ends at the buffer's input and not at register clock pins.
  # On run make-signoff-11 u_command.read_index_q moved onto a net whose
  # BUFx12f stood about 85 um from all three of its loads, and sign-off read
  # 61.5 ps of slew at the typical corner at that clock pin, against the
  # clocks check's limit of 60 ps.
  set drivers 0
  foreach net [lsort -unique $move_nets] {
    set driver {}
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] eq "OUTPUT"} {
        lappend driver $iterm
      } else {
        lappend loads $iterm
      }
    }
    if {[llength $driver] != 1 || [llength $loads] == 0} {
      error "eco flat: [$net getName] has [llength $driver] drivers and [llength $loads] loads"
    }
    set inst [[lindex $driver 0] getInst]
    lassign [[lindex $driver 0] getAvgXY] ok x0 y0
    set nearest {}
    set x1 0
    set y1 0
    foreach load $loads {
      lassign [$load getAvgXY] ok x y
      set distance [expr {abs($x - $x0) + abs($y - $y0)}]
      if {$nearest eq "" || $distance < $nearest} {
        set nearest $distance
      }
      set x1 [expr {$x1 + $x / double([llength $loads])}]
      set y1 [expr {$y1 + $y / double([llength $loads])}]
    }
    set units [$block getDbUnitsPerMicron]
    if {$nearest <= $driver_reach * $units} {
      continue
    }
    set box [$inst getBBox]
    $inst setLocation [expr {int($x1 - [$box getDX] / 2)}] [expr {int($y1 - [$box getDY] / 2)}]
    set_placement_padding -instances [sta::find_instance [$inst getName]] -left 1 -right 1
    puts [format "eco flat: clock buffer %s of %s moved from %.1f %.1f um to the middle of its %d loads, %.1f %.1f um (nearest load %.1f um away)" \
            [$inst getName] [$net getName] [expr {$x0 / double($units)}] [expr {$y0 / double($units)}] [llength $loads] \
            [expr {$x1 / double($units)}] [expr {$y1 / double($units)}] [expr {$nearest / double($units)}]]
    incr drivers
  }
