source $rxc(root)/flow/common/strict_sdc.tcl
source /opt/signoff/sdc.tcl

# sta's warnings look for the SDC line through the call frames and fail on
# the strict query wrappers, which hides the real message. They name no line.
proc ::sta::sdc_filename {} { return SDC }
proc ::sta::sdc_file_line {} { return 1 }

# libraries of one corner
suppress_msg 1212
define_corners $rxc(corner)
foreach library $rxc(liberty) {
  read_liberty $library
}

# netlists, linked through the partition's module
foreach netlist $rxc(netlists) {
  read_verilog $netlist
}
link_design -no_black_boxes $rxc(top)

# parasitics of each level, the partition's once a copy
foreach entry $rxc(parasitics) {
  lassign $entry spef instance
  set divider [lindex [exec grep -m1 {^\*DIVIDER} $spef] 1]
  if {$divider ne "/"} {
    error "$spef divides names with '$divider', which a hierarchical read cannot place"
  }
  if {$instance eq ""} {
    read_spef $spef
  } else {
    read_spef -path $instance $spef
  }
}
if {[llength $rxc(parasitics)]} {
  report_parasitic_annotation -report_unannotated > $rxc(work)/annotation.txt
  set file [open $rxc(work)/annotation.txt]
  set text [read $file]
  close $file
  if {![regexp {Found (\d+) unannotated drivers} $text -> unannotated]
      || ![regexp {Found (\d+) partially unannotated drivers} $text -> partial]} {
    error "report_parasitic_annotation gave no counts, see $rxc(work)/annotation.txt"
  }
  # A driver whose net has no load (the tree builder's dummy clock loads)
  # carries no wire, so the extractor writes nothing for it and nothing
  # reads it; only loaded drivers count.
  set unannotated_section [lindex [split [string map [list "partially unannotated" \x01] $text] \x01] 0]
  set loaded {}
  set unloaded 0
  foreach line [regexp -all -inline -line {^ \S+$} $unannotated_section] {
    set name [string trim $line]
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      set pin [get_ports -quiet $name]
    }
    if {$pin eq ""} {
      error "report_parasitic_annotation names $name, which is neither a pin nor a port"
    }
    set net [get_nets -quiet -of_objects $pin]
    set loads [expr {$net eq "" ? {} : [get_pins -quiet -of_objects $net -filter "direction == input"]}]
    if {[llength $loads] == 0 && ($net eq "" || [llength [get_ports -quiet -of_objects $net]] == 0)} {
      incr unloaded
    } else {
      lappend loaded $name
    }
  }
  if {[llength $loaded] + $unloaded != $unannotated} {
    error "report_parasitic_annotation counts $unannotated unannotated drivers and lists [expr {[llength $loaded] + $unloaded}]"
  }
  puts "ANNOTATION [llength $loaded] $partial $unloaded"
  foreach name [lrange $loaded 0 4] {
    puts "UNANNOTATED $name"
  }
}

# constraints of the mode
set ::clock_tree_built 1
cd $rxc(root)
read_sdc_strictly $rxc(sdc)

# The partition's crossing exceptions are set on each copy, because the top's
# constraints know the lanes only as timing views. The lane SDC's sections
# named below are read from the committed file, with its periods.
if {$rxc(lane_sdc) ne ""} {
  set file [open $rxc(lane_sdc)]
  set sections [split [string map [list "\n\n" \x01] [read $file]] \x01]
  close $file
  set found {}
  set exceptions {}
  foreach section $sections {
    set heading [string trim [lindex [split [string trim $section] "\n"] 0]]
    if {[regexp {^set (core|lane)_period } $heading]} {
      lappend exceptions $section
    } elseif {[regsub {^# } $heading {} label] && $label in $rxc(lane_sections)} {
      lappend found $label
      lappend exceptions $section
    }
  }
  foreach label $rxc(lane_sections) {
    if {$label ni $found} {
      error "$rxc(lane_sdc) has no section '# $label'"
    }
  }
  set path $rxc(work)/lane_exceptions.sdc
  set file [open $path w]
  puts $file [join $exceptions "\n\n"]
  close $file
  foreach instance $rxc(lanes) {
    current_instance $instance
    read_sdc_strictly $path
    current_instance
  }
  puts "EXCEPTIONS [join $found {, }] on [join $rxc(lanes) {, }]"
}
puts "LOADED $rxc(top) $rxc(corner) [file tail $rxc(sdc)]"
