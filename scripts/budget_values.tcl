# ==============================================================================
# budget_values.tcl
# Partition port budgets as the SDC sets them
# ==============================================================================

# Each mode's SDC is sourced in an interpreter of its own, where the SDC
# commands only record their arguments. The values are therefore the ones
# that the file computes, without a timer. A command that is not known here
# stops the run, because it could change a budget unseen.

if {[llength $argv] < 2 || [llength $argv] % 2} {
  puts stderr "usage: tclsh budget_values.tcl MODE SDC \[MODE SDC ...\]"
  exit 2
}

set recorder {
  set ::records {}

  proc unknown {args} {
    error "command not read: [lindex $args 0]"
  }

  proc record {args} {
    lappend ::records $args
  }

  proc get_ports {args} {
    return [list ports [lindex $args end]]
  }
  proc all_inputs {args} {
    return [list ports all_inputs]
  }
  proc all_outputs {args} {
    return [list ports all_outputs]
  }
  proc get_clocks {name} {
    return [list clock $name]
  }
  proc at_mean_arrival {clock} {
    return [list -clock $clock]
  }

  rename source real_source
  proc source {file} {
    if {$file eq "/opt/signoff/sdc.tcl"} {
      return
    }
    uplevel #0 [list real_source $file]
  }

  proc create_clock {args} {
    set options [dict create {*}[lrange $args 0 end-1]]
    record clock [dict get $options -name] period [dict get $options -period]
  }

  proc set_clock_uncertainty {side value clock} {
    record uncertainty [string trimleft $side -] $value
  }

  proc set_clock_latency {args} {
    if {[lindex $args 0] ne "-source"} {
      error "set_clock_latency without -source: $args"
    }
    record latency source [lindex $args 1]
  }

  proc set_timing_derate {args} {
    record derate {*}$args
  }

  proc set_case_analysis {value ports} {
    record case [lindex $ports 1] $value
  }

  proc set_driving_cell {args} {
    record driver [lindex $args 1] [lindex $args end 1]
  }

  proc set_load {value ports} {
    record load $value [lindex $ports 1]
  }

  proc port_delay {kind arguments} {
    set side ""
    set value ""
    set ports ""
    for {set index 0} {$index < [llength $arguments]} {incr index} {
      set word [lindex $arguments $index]
      switch -- $word {
        -clock - -reference_pin {
          incr index
        }
        -max - -min {
          set side [string trimleft $word -]
        }
        default {
          if {$value eq ""} {
            set value $word
          } else {
            set ports [lindex $word 1]
          }
        }
      }
    }
    if {$side eq "" || $value eq "" || $ports eq ""} {
      error "$kind delay not read: $arguments"
    }
    record $kind $side $value $ports
  }

  proc set_input_delay {args} {
    port_delay input $args
  }
  proc set_output_delay {args} {
    port_delay output $args
  }
}

# ------------------------------------------------------------------------------
# Modes
# ------------------------------------------------------------------------------

set status 0
foreach {mode sdc} $argv {
  set interpreter [interp create]
  $interpreter eval $recorder
  if {[catch {$interpreter eval [list source $sdc]} message]} {
    puts stderr "budget_values: $mode: $sdc: $message"
    set status 1
    interp delete $interpreter
    continue
  }
  foreach entry [$interpreter eval {set ::records}] {
    puts "$mode $entry"
  }
  interp delete $interpreter
}
exit $status
