set flow [file dirname [file normalize [info script]]]
set build $::env(LANE_BUILD)
foreach part {views strict_sdc checks reports} {
  source $flow/../common/$part.tcl
}

load_asap7_design {LVT RVT SLVT} {slow fast} $build/2_floorplan.odb
read_sdc_strictly $flow/func.sdc
set block [ord::get_db_block]

# M6 bands from the floorplan
set bands {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[[$box getTechLayer] getName] eq "M6"} {
    lappend bands [list [ord::dbu_to_microns [$box yMin]] [ord::dbu_to_microns [$box yMax]]]
  }
}
set bands [lsort -real -index 0 $bands]
if {[llength $bands] < 2} {
  error "pdn: expected M6 bands from the floorplan, found [llength $bands]"
}
set period [expr {[lindex $bands 1 0] - [lindex $bands 0 0]}]
set band_height [expr {[lindex $bands 0 1] - [lindex $bands 0 0]}]
set gap [expr {$period - $band_height}]

# grid
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3

# One M6 pair a period, centred between two bands, which keeps the
# straps out of the bands and repeats with them.
set strap_width 0.288
set strap_spacing 0.096
set pair_height [expr {2 * $strap_width + $strap_spacing}]
set core_bottom [ord::dbu_to_microns [[$block getCoreArea] yMin]]
set pair_bottom [expr {[lindex $bands 0 0] - $gap / 2 - $pair_height / 2}]
set offset [expr {round(($pair_bottom - $core_bottom) / 0.004) * 0.004}]
add_pdn_stripe -grid core -layer M6 -width $strap_width -spacing $strap_spacing \
  -pitch $period -offset $offset -starts_with POWER
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
pdngen

# no strap may enter a band
set m6_straps 0
foreach net [list [$block findNet VDD] [$block findNet VSS]] {
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M6"} {
        continue
      }
      incr m6_straps
      set low [ord::dbu_to_microns [$box yMin]]
      set high [ord::dbu_to_microns [$box yMax]]
      foreach band $bands {
        if {$low < [lindex $band 1] && [lindex $band 0] < $high} {
          error "pdn: M6 strap $low-$high of [$net getName] lies in band $band"
        }
      }
    }
  }
}
puts "pdn: $m6_straps M6 straps, all outside [llength $bands] bands (period $period um, band $band_height um)"
check_supplies_or_fail {VDD VSS}

write_db $build/3_pdn.odb
write_stage_report $build/3_pdn.rpt pdn
