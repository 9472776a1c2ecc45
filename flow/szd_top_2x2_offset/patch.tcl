# ============================================================================
# patch.tcl
# Offset ECO: spare cells wired by the change list
# ============================================================================

source flow/szd_top/setup.tcl
read_db $::env(OFFSET_START)

# ----------------------------------------------------------------------------
# Change list
# ----------------------------------------------------------------------------

# Each row moves one pin from the net that it is on to another. A pin on a
# net other than the row's start net stops the stage.
set touched {}
set changed 0
set handle [open $::env(OFFSET_CHANGES)]
foreach line [split [read $handle] \n] {
  if {[regexp {^\s*#} $line] || [string trim $line] eq ""} continue
  lassign $line name pin from to
  set inst [[block] findInst $name]
  if {$inst eq "NULL"} {
    error "patch: no instance $name"
  }
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "patch: $name has no pin $pin"
  }
  set current [$iterm getNet]
  set current_name [expr {$current eq "NULL" ? "-" : [$current getName]}]
  if {$current_name ne $from} {
    error "patch: $name/$pin is on $current_name, not $from"
  }
  set net [[block] findNet $to]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [block] $to]
    $net setSigType SIGNAL
  }
  if {$current ne "NULL"} {
    $iterm disconnect
    lappend touched $from
  }
  $iterm connect $net
  lappend touched $to
  incr changed
}
close $handle

set touched [lsort -unique $touched]
set out [open $results/patch_nets.txt w]
foreach name $touched {
  puts $out $name
}
close $out
puts "patch: $changed pins moved, [llength $touched] nets touched"

# ----------------------------------------------------------------------------
# Nets that need the upper layer
# ----------------------------------------------------------------------------

# A net with a pin that has no shape on the lower routing layers is routed
# in a pass of its own, so that the other nets keep off that layer.
lassign [split $eco_route_layers -] bottom_layer top_layer
set top_level [[[[ord::get_db] getTech] findLayer $top_layer] getRoutingLevel]
set upper {}
foreach name $touched {
  foreach iterm [[[block] findNet $name] getITerms] {
    set lowest 99
    foreach mpin [[$iterm getMTerm] getMPins] {
      foreach box [$mpin getGeometry] {
        set level [[$box getTechLayer] getRoutingLevel]
        if {$level > 0 && $level < $lowest} {
          set lowest $level
        }
      }
    }
    if {$lowest > $top_level} {
      lappend upper $name
      puts "patch: $name reaches [[$iterm getInst] getName]/[[$iterm getMTerm] getName] only above $top_layer"
      break
    }
  }
}
set out [open $results/patch_nets_upper.txt w]
foreach name $upper {
  puts $out $name
}
close $out
save_stage patched
