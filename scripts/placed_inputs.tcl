source $::env(RXC_ROOT)/flow/common/views.tcl
set level $::env(RXC_LEVEL)
set out $::env(RXC_OUT)

read_asap7_libraries {LVT RVT SLVT} {slow fast}
if {$level eq "rxc_top"} {
  foreach corner {slow fast} {
    foreach memory {fakeram_32x46 fakeram7_64x256 fakeram_256x64} {
      read_liberty -corner $corner $::env(FLOW_HOME)/platforms/asap7/lib/NLDM/$memory.lib
    }
    read_liberty -corner $corner $::env(RXC_LANE_VIEWS)/rxc_lane_$corner.lib
  }
}
read_db $::env(RXC_ODB)
set block [ord::get_db_block]
if {[$block getName] ne $level} {
  error "the database holds [$block getName], not $level"
}

# netlist without taps and fillers, as the sign-off writes it
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signals 0
    foreach pin [$master getMTerms] {
      incr signals [expr {[$pin getSigType] ni {POWER GROUND}}]
    }
    if {!$signals} {
      lappend physical [$master getName]
    }
  }
}
file mkdir $out/layout $out/parasitics
write_verilog -remove_cells $physical $out/layout/final.v

# placement estimates under the sign-off's corner names
set_asap7_wire_rc
estimate_parasitics -placement -spef_file $out/parasitics/estimate.spef
file rename -force $out/parasitics/estimate_slow.spef $out/parasitics/SS.spef
file rename -force $out/parasitics/estimate_fast.spef $out/parasitics/FF.spef
