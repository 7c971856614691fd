proc asap7_vt_tag {vt} {
  return [string map {LVT L RVT R SLVT SL} $vt]
}

proc asap7_liberty_files {vts process} {
  set directory $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
  set files {}
  foreach vt $vts {
    lappend files \
      $directory/asap7sc7p5t_AO_${vt}_${process}_nldm_211120.lib.gz \
      $directory/asap7sc7p5t_INVBUF_${vt}_${process}_nldm_220122.lib.gz \
      $directory/asap7sc7p5t_OA_${vt}_${process}_nldm_211120.lib.gz \
      $directory/asap7sc7p5t_SIMPLE_${vt}_${process}_nldm_211120.lib.gz \
      $directory/asap7sc7p5t_SEQ_${vt}_${process}_nldm_220123.lib
  }
  return $files
}

proc read_asap7_lefs {vts} {
  set platform $::env(FLOW_HOME)/platforms/asap7
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt $vts {
    read_lef $platform/lef/asap7sc7p5t_28_[asap7_vt_tag $vt]_1x_220121a.lef
  }
}

# corners: any of slow (SS, 0.63 V, 100 C), typical (TT, 0.7 V, 25 C) and fast (FF, 0.77 V, 0 C)
proc read_asap7_libraries {vts corners} {
  set platform $::env(FLOW_HOME)/platforms/asap7
  source $platform/liberty_suppressions.tcl
  # the fast XOR and half-adder views carry arcs that the slow ones lack
  suppress_message STA 1111
  define_corners {*}$corners
  foreach corner $corners {
    set process [dict get {slow SS typical TT fast FF} $corner]
    foreach file [asap7_liberty_files $vts $process] {
      read_liberty -corner $corner $file
    }
  }
}

# scan flops stay free, so that repair can size the ones that drive far
proc set_asap7_dont_use {} {
  set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4*}
}

proc set_asap7_wire_rc {} {
  source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
  # clock nets are routed on M5, not at the platform's blend of 51 ohm/um
  set_wire_rc -clock -layer M5
}

proc load_asap7_design {vts corners odb} {
  read_asap7_libraries $vts $corners
  read_db $odb
  set_asap7_dont_use
  set_asap7_wire_rc
}
