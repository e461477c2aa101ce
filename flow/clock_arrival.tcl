# Clock arrival at sink pins

# Read the late rise arrival of a clock pin at one corner, in ps
proc clock_arrival {pin_name corner} {
  return [pin_clock_arrival [get_pins $pin_name] $corner]
}

proc pin_clock_arrival {pin corner} {
  set vertex [lindex [$pin vertices] 0]
  set paths [$vertex path_iterator rise max]
  set arrival ""
  while {[$paths has_next]} {
    set path [$paths next]
    if {[lindex [$path tag] 1] eq $corner} {
      set arrival [expr {1e12 * [$path arrival]}]
    }
  }
  $paths finish
  return $arrival
}

# Give the spread of the arrivals at a list of pins
proc arrival_spread {pins corner} {
  set arrivals {}
  foreach pin $pins {
    set arrival [clock_arrival $pin $corner]
    if {$arrival ne ""} {
      lappend arrivals $arrival
    }
  }
  if {![llength $arrivals]} {
    return {0 0 0 0 0}
  }
  set low [tcl::mathfunc::min {*}$arrivals]
  set high [tcl::mathfunc::max {*}$arrivals]
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  return [list [llength $arrivals] $low $mean $high [expr {$high - $low}]]
}
