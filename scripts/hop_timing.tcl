# ==============================================================================
# hop_timing.tcl
# Hop paths and pin arrivals at partition edges
# ==============================================================================

# Returns one line: slack, arrival and required time at the endpoint, and
# the arrival where the path crosses the partition edge, in ns, then the
# startpoint and endpoint. The crossing is the last point inside the
# launching instance, or for a hop from the top the first point inside the
# capturing one. Flat timing and the model timing both cross at the pin
# that drives or loads the wire between the instances.
proc hop_path_line {from to corner check through top} {
  set delay [dict get {setup max hold min} $check]
  set ends [find_timing_paths -path_delay $delay -scenes $corner -group_path_count 1 {*}$through]
  if {[llength $ends] == 0} {
    return ""
  }
  set end [lindex $ends 0]

  # Late in a long session get_property refuses some path points, so the
  # points' own methods are used. Their arrival is in seconds.
  set crossing ""
  foreach point [get_property $end points] {
    set pin [$point pin]
    if {$pin eq "NULL" || $pin eq ""} {
      continue
    }
    set name [get_full_name $pin]
    set arrival [sta::time_sta_ui [$point arrival]]
    if {$from eq $top} {
      if {$crossing eq "" && [string match $to/* $name]} {
        set crossing $arrival
      }
    } elseif {[string match $from/* $name]} {
      set crossing $arrival
    }
  }

  set values [list [get_property $end slack] [get_property $end arrival] [get_property $end required] $crossing]
  return [join [list hop $from $to $corner $check {*}[lmap value $values {format_ns $value}] \
                  [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]]]
}

# The latest or the earliest arrival over the pins and both edges, in ns.
proc data_arrival {pins property} {
  set found {}
  foreach pin $pins {
    foreach edge {rise fall} {
      set value [get_property $pin ${property}_$edge]
      if {$value ne "" && $value > -1e9 && $value < 1e9} {
        lappend found $value
      }
    }
  }
  if {[llength $found] == 0} {
    return ""
  }
  return [tcl::mathfunc::[expr {$property eq "arrival_max" ? "max" : "min"}] {*}$found]
}
