yosys -import
source [file dirname [info script]]/../common/views.tcl

set liberty_args {}
foreach file [asap7_liberty_files {LVT RVT} SS] {
  lappend liberty_args -liberty $file
}
set dont_use_args {}
foreach pattern {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*} {
  lappend dont_use_args -dont_use $pattern
}

# partitions and memories stay black boxes, as in the flow's netlist
set platform $::env(FLOW_HOME)/platforms/asap7
read_liberty -lib $::env(LANE_ABSTRACT)/rxc_lane_slow.lib
foreach memory {fakeram_32x46 fakeram7_64x256 fakeram_256x64} {
  read_liberty -lib $platform/lib/NLDM/$memory.lib
}

# same elaboration as the flow's netlist, mapped without flattening
read_rtlil $::env(CANONICAL_RTLIL)
hierarchy -check -top rxc_top
synth -top rxc_top -noabc
dfflibmap {*}$liberty_args {*}$dont_use_args
abc -D 941 {*}$liberty_args {*}$dont_use_args
opt_clean -purge
tee -o $::env(UNIT_REPORT) stat -top rxc_top {*}$liberty_args
