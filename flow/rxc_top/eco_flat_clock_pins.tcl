# Places of the clock nets' pins on the layout that the flat-timing ECO
# round starts from, for the round's choice of clock pin moves
# (eco_flat.py), which costs the wire that joins a moved pin to the nearest
# pin of its new net. One line a pin of a net of the CLOCK type: the pin as
# sta names it (instance/pin, brackets unescaped), and its x and y in um.
#
# Environment:
#   TOP_BUILD         the top's build folder
#   TOP_FLAT_IN       the database (in TOP_BUILD, without .odb)
#   TOP_FLAT_PLACES   the file to write
set input $::env(TOP_BUILD)/$::env(TOP_FLAT_IN).odb
read_db $input
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set lines {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] ok x y
    if {!$ok} {
      error "eco flat clock pins: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] has no place"
    }
    set name [string map {\\[ [ \\] ]} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]
    lappend lines [format "%s %.3f %.3f" $name [expr {$x / double($units)}] [expr {$y / double($units)}]]
  }
}
if {[llength $lines] == 0} {
  error "eco flat clock pins: no net of the CLOCK type in [file tail $input]"
}
set file [open $::env(TOP_FLAT_PLACES).[pid] w]
puts $file [join $lines \n]
close $file
file rename -force $::env(TOP_FLAT_PLACES).[pid] $::env(TOP_FLAT_PLACES)
puts "eco flat clock pins: [llength $lines] pins"
