source [file dirname [info script]]/clocks.tcl

# a view with both clock tree arcs on core_clk must give them, and one
# without its max arc must stop the flow
set folder $::env(SELFTEST_DIR)
file mkdir $folder
set arcs {
    pin("core_clk") {
      direction : input;
      clock : true;
      timing() {
        timing_type : min_clock_tree_path;
        cell_rise(scalar) {
          values("208.5");
        }
      }
      timing() {
        timing_type : max_clock_tree_path;
        cell_rise(scalar) {
          values("259.0");
        }
      }
    }
}
append arcs "    pin(\"core_rst_n\") \{\n"
set ::env(LANE_ABSTRACT) $folder
foreach {corner text} [list slow $arcs fast [string map {max_clock_tree_path max_transition} $arcs]] {
  set file [open $folder/rxc_lane_$corner.lib w]
  puts $file "library (rxc_lane_$corner) \{\n  cell (\"rxc_lane\") \{\n$text"
  close $file
}

if {[lane_insertion_ps slow] ne {208.5 259.0}} {
  error "selftest: a good view read as [lane_insertion_ps slow]"
}
if {![catch {lane_insertion_ps fast} message]} {
  error "selftest: a view without max_clock_tree_path was accepted"
}
puts "selftest: good view read, bad view refused ($message)"
