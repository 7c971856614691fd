namespace eval strict_sdc {
  variable queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
}

# Every query in the file must match something, so that a renamed
# register or port stops the flow instead of dropping a constraint.
proc read_sdc_strictly {path} {
  foreach query $::strict_sdc::queries {
    rename ::$query ::strict_sdc::$query
    proc ::$query {args} [string map [list QUERY $query] {
      set found [::strict_sdc::QUERY {*}$args]
      if {[llength $found] == 0} {
        error "QUERY $args matches nothing"
      }
      return $found
    }]
  }
  set failed [catch {uplevel #0 [list source $path]} message options]
  foreach query $::strict_sdc::queries {
    rename ::$query {}
    rename ::strict_sdc::$query ::$query
  }
  if {$failed} {
    return -options $options $message
  }
}
