# routing obstructions for the top
# M1 to M5 are blocked whole and M6 everywhere but the bands that the
# partition keeps free for the top, whether or not the database is routed.
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set die [$block getDieArea]
set bands {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[[$box getTechLayer] getName] eq "M6"} {
    lappend bands [list [$box yMin] [$box yMax]]
  }
  odb::dbObstruction_destroy $obstruction
}
set bands [lsort -integer -index 0 $bands]
foreach layer {M1 M2 M3 M4 M5} {
  odb::dbObstruction_create $block [$tech findLayer $layer] [$die xMin] [$die yMin] [$die xMax] [$die yMax]
}
set bottom [$die yMin]
foreach band $bands {
  odb::dbObstruction_create $block [$tech findLayer M6] [$die xMin] $bottom [$die xMax] [lindex $band 0]
  set bottom [lindex $band 1]
}
odb::dbObstruction_create $block [$tech findLayer M6] [$die xMin] $bottom [$die xMax] [$die yMax]
write_abstract_lef -bloat_factor 0 $views/rxc_lane.lef

# Obstructions on implant and threshold layers (some 85,000 rectangles)
# mean nothing to the top's router and are dropped.
set file [open $views/rxc_lane.lef]
set text [read $file]
close $file
set kept {}
set keep 1
set in_obstructions 0
foreach line [split $text "\n"] {
  if {[regexp {^\s*OBS\s*$} $line]} {
    set in_obstructions 1
  } elseif {$in_obstructions && [regexp {^\s*END\s*$} $line]} {
    set in_obstructions 0
    set keep 1
  } elseif {$in_obstructions && [regexp {LAYER\s+(\S+)} $line -> name]} {
    set layer [$tech findLayer $name]
    set keep [expr {$layer ne "NULL" && [$layer getType] in {ROUTING CUT}}]
  }
  if {$keep} {
    lappend kept $line
  }
}
set text [join $kept "\n"]
set file [open $views/rxc_lane.lef w]
puts -nonewline $file $text
close $file

# the written obstructions must cover M1 to M5 whole and leave every band free
set dbu [$block getDbUnitsPerMicron]
set width [expr {[$die dx] / double($dbu)}]
set height [expr {[$die dy] / double($dbu)}]
set obstructions [string range $text [string first "OBS" $text] end]
set layer ""
set m6_rects 0
set covered {}
foreach line [split $obstructions "\n"] {
  if {[regexp {LAYER\s+(\S+)} $line -> layer]} {
    continue
  }
  if {![regexp {RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)} $line -> x1 y1 x2 y2]} {
    continue
  }
  if {$x1 == 0 && $y1 == 0 && abs($x2 - $width) < 1e-6 && abs($y2 - $height) < 1e-6} {
    lappend covered $layer
  }
  if {$layer ne "M6"} {
    continue
  }
  incr m6_rects
  foreach band $bands {
    set low [expr {[lindex $band 0] / double($dbu)}]
    set high [expr {[lindex $band 1] / double($dbu)}]
    if {min($y1, $y2) < $high - 1e-6 && $low + 1e-6 < max($y1, $y2)} {
      error "abstract: M6 obstruction $y1-$y2 covers band $low-$high"
    }
  }
}
foreach layer {M1 M2 M3 M4 M5} {
  if {$layer ni $covered} {
    error "abstract: $layer is not blocked over the whole partition"
  }
}
if {$m6_rects == 0} {
  error "abstract: no M6 obstruction written"
}
puts "abstract: M1 to M5 blocked, [llength $bands] M6 bands free, $m6_rects M6 obstructions"
