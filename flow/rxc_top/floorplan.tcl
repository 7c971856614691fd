source [file dirname [info script]]/load.tcl
load_top $top_build/1_synth.odb

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set site_width 0.054
set row_height 0.270

proc width_of {inst} {
  return [expr {[[$inst getMaster] getWidth] / double($::dbu)}]
}

proc height_of {inst} {
  return [expr {[[$inst getMaster] getHeight] / double($::dbu)}]
}

proc snap {value step} {
  return [expr {round($value / $step) * $step}]
}

proc snap_up {value step} {
  return [expr {ceil($value / $step - 1e-9) * $step}]
}

proc place_macro_at {inst x y orient} {
  $inst setOrient $orient
  $inst setLocation [um $x] [um $y]
  $inst setPlacementStatus FIRM
}

# the partition that drives a memory's write data, a few cells back at most
proc lane_feeding {memory} {
  set frontier [list $memory]
  set seen [dict create [$memory getName] 1]
  for {set depth 0} {$depth < 6} {incr depth} {
    set next {}
    foreach inst $frontier {
      foreach iterm [$inst getITerms] {
        set pin [[$iterm getMTerm] getName]
        if {![$iterm isInputSignal] || ($inst eq $memory && ![string match wd_in* $pin])} {
          continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL" || [llength [$net getITerms]] > 16} {
          continue
        }
        foreach other [$net getITerms] {
          if {![$other isOutputSignal]} {
            continue
          }
          set driver [$other getInst]
          if {[[$driver getMaster] getName] eq "rxc_lane"} {
            return $driver
          }
          if {![dict exists $seen [$driver getName]]} {
            dict set seen [$driver getName] 1
            lappend next $driver
          }
        }
      }
    }
    set frontier $next
  }
  error "no partition drives the write data of [$memory getName]"
}

# macros by master
set lanes [insts_of rxc_lane]
set lane_names [lmap inst $lanes {$inst getName}]
if {$lane_names ne {u_lane0 u_lane1 u_lane2 u_lane3}} {
  error "expected partitions u_lane0 to u_lane3, found $lane_names"
}
set corner_turn [insts_of fakeram_32x46]
set coefficient [insts_of fakeram7_64x256]
set kernel [insts_of fakeram_256x64]
if {[llength $corner_turn] != 12 || [llength $coefficient] != 2 || [llength $kernel] != 1} {
  error "expected 12 corner-turn, 2 coefficient and 1 kernel memories"
}
set kernel [lindex $kernel 0]
foreach memory $corner_turn {
  dict lappend lane_memories [[lane_feeding $memory] getName] $memory
}
foreach lane $lane_names {
  if {![dict exists $lane_memories $lane] || [llength [dict get $lane_memories $lane]] != 3} {
    error "$lane does not write exactly three corner-turn memories"
  }
}

# sizes
set lane_width [width_of [lindex $lanes 0]]
set lane_height [height_of [lindex $lanes 0]]
set ct_width [width_of [lindex $corner_turn 0]]
set ct_height [height_of [lindex $corner_turn 0]]
set coef_width [width_of [lindex $coefficient 0]]
set coef_height [height_of [lindex $coefficient 0]]
set kernel_width [width_of $kernel]
set kernel_height [height_of $kernel]

# margins, in um
set channel 10.8
set edge 1.08
set strip 4.32
# The gap between the partitions and the memory row is the horizontal
# channel for the partitions' north-edge pins (439 on M5 each) on their way
# to the centre: the memories block M1 to M4 and their grid most of M7. At
# 4.32 um the global router cleared its overflow only by detours over the
# memory row, and timing on those routes read setup -2846 ps (run
# top-route-3); at 21.6 um the channel holds about five times the tracks.
set gap 21.6
set north_band 10.8
set halo 1.08
# memory pins face a channel of logic, wide enough for the read registers and
# the hold buffers on their inputs; at 6.48 um the detailed router found no
# path at the pin edge of the memories (DRT-0255)
set ct_pin_channel 10.8
set coef_pin_channel 12.96
set kernel_pin_channel 10.8

# die and core
set memory_row [expr {max(3 * $ct_height + 4 * $halo, $coef_height, $kernel_height) + $halo}]
set core_width [snap [expr {4 * $lane_width + 5 * $channel}] $site_width]
set core_height [snap [expr {$strip + $lane_height + $gap + 2.16 + $memory_row + $north_band}] $row_height]
set core_x [snap $edge $site_width]
set core_y [snap $edge $row_height]
set die_width [expr {$core_width + 2 * $core_x}]
set die_height [expr {$core_height + 2 * $core_y}]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_x $core_y [expr {$core_x + $core_width}] [expr {$core_y + $core_height}]]
source $::env(FLOW_HOME)/platforms/asap7/openRoad/make_tracks.tcl

# partitions in a row along the south edge
# Each partition's x is a multiple of 0.432 um, a whole number of sites and
# of M5 tracks, so that its pins stay on the top's tracks.
set lane_y [snap [expr {$core_y + $strip}] $row_height]
set lane_step 0.432
set lane_x {}
foreach lane $lanes {
  set x [snap [expr {$core_x + $channel + [llength $lane_x] * ($lane_width + $channel)}] $lane_step]
  lappend lane_x $x
  place_macro_at $lane $x $lane_y R0
}

# coefficient pair and kernel at the centre, over the channel between lanes 1 and 2
# Memories stand on a multiple of 2.16 um, a whole number of rows (0.27 um)
# and of M4 tracks (0.048 um), since their pins on the west edge are 24 nm
# M4 squares on the M4 pitch. At y = 95.58 um (a quarter track off) the
# detailed router found no path to some of the kernel memory's pins
# (DRT-0255, runs top-route-2 and top-route-3), and the corner-turn column at
# 122.04 um (half a track off) stopped run top-route-1.
set memory_step 2.16
set memory_y [snap_up [expr {$lane_y + $lane_height + $gap}] $memory_step]
set centre [expr {([lindex $lane_x 1] + $lane_width + [lindex $lane_x 2]) / 2}]
set coef_west [snap [expr {$centre - $coef_pin_channel / 2 - $coef_width}] $site_width]
set coef_east [snap [expr {$centre + $coef_pin_channel / 2}] $site_width]
set kernel_x [snap [expr {$coef_east + $coef_width + $halo + $kernel_pin_channel}] $site_width]
place_macro_at [lindex $coefficient 0] $coef_west $memory_y MY
place_macro_at [lindex $coefficient 1] $coef_east $memory_y R0
place_macro_at $kernel $kernel_x $memory_y R0
set centre_west [expr {$coef_west - $halo}]
set centre_east [expr {$kernel_x + $kernel_width + $halo}]

# three corner-turn memories stacked north of each partition, their pins
# facing the die centre, where the gather logic and the other lanes are
set group_width [expr {$ct_width + $ct_pin_channel}]
foreach lane $lanes x $lane_x {
  set middle [expr {$x + $lane_width / 2}]
  if {$middle < $centre && $middle + $group_width / 2 + 2 * $halo > $centre_west} {
    set middle [expr {$centre_west - 2 * $halo - $group_width / 2}]
  } elseif {$middle >= $centre && $middle - $group_width / 2 - 2 * $halo < $centre_east} {
    set middle [expr {$centre_east + 2 * $halo + $group_width / 2}]
  }
  if {$middle - $group_width / 2 < $x || $middle + $group_width / 2 > $x + $lane_width} {
    error "the corner-turn memories of [$lane getName] don't fit north of it"
  }
  if {$middle < $centre} {
    set column_x [snap [expr {$middle - $group_width / 2}] $site_width]
    set orient MY
  } else {
    set column_x [snap [expr {$middle + $group_width / 2 - $ct_width}] $site_width]
    set orient R0
  }
  set y $memory_y
  foreach memory [dict get $lane_memories [$lane getName]] {
    place_macro_at $memory $column_x $y $orient
    set y [snap_up [expr {$y + $ct_height + 2 * $halo}] $memory_step]
  }
}

# lane pins on the south edge, each under the partition pin it feeds
foreach port [get_ports {lane_data*[*] lane_valid* lane_rclk* lane_rst_n*}] {
  set name [get_full_name $port]
  set bterm [$block findBTerm $name]
  set target ""
  foreach iterm [[$bterm getNet] getITerms] {
    if {[[[$iterm getInst] getMaster] getName] eq "rxc_lane"} {
      set target $iterm
    }
  }
  if {$target eq ""} {
    error "$name reaches no partition pin"
  }
  set box [$target getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  place_pin -pin_name $name -layer M5 -location [list $x 0] -pin_size {0.024 0.24} -force_to_die_boundary
}

# north edge: core_clk at the centre, the command and result streams beside it
place_pin -pin_name core_clk -layer M5 -location [list $centre $die_height] -pin_size {0.024 0.24} \
  -force_to_die_boundary
set stream_span 40
set_io_pin_constraint -pin_names [get_ports {cmd_*}] \
  -region top:[expr {$centre - $stream_span - 1}]-[expr {$centre - 1}]
set_io_pin_constraint -pin_names [get_ports {res_*}] \
  -region top:[expr {$centre + 1}]-[expr {$centre + $stream_span + 1}]
set_io_pin_constraint -pin_names [get_ports {scan_* core_rst_n}] -region top:*
place_pins -hor_layers M4 -ver_layers M5

# rows, taps and keep-outs around the macros
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L \
  -halo_width_x $halo -halo_width_y $halo
foreach tie {TIELOx1_ASAP7_75t_L/L TIEHIx1_ASAP7_75t_L/H} {
  repair_tie_fanout -separation 0 [lindex [get_lib_pins */$tie] 0]
}

# scan flops
puts "scan: [swap_to_scan_flops scan_en] flops swapped"
check_macros_or_fail

write_db $top_build/2_floorplan.odb
write_top_report 2_floorplan 3
