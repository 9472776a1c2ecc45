# ==============================================================================
# scan_stitch.tcl
# Scan chains stitched by cell location
# ==============================================================================

# The flops are split by x into one stripe per chain. Each chain runs north
# through the west half of its stripe and back south through the east half,
# so both of its ends lie near the south pins.
proc serpentine {located band_height upward} {
  set rows {}
  foreach item $located {
    lassign $item inst x y
    dict lappend rows [expr {int($y / $band_height)}] $item
  }
  set order {}
  set keys [lsort -integer [dict keys $rows]]
  if {!$upward} {
    set keys [lreverse $keys]
  }
  set eastward 1
  foreach key $keys {
    set row [lsort -real -index 1 [dict get $rows $key]]
    if {!$eastward} {
      set row [lreverse $row]
    }
    lappend order {*}[lmap item $row {lindex $item 0}]
    set eastward [expr {!$eastward}]
  }
  return $order
}

proc port_net {name} {
  set bterm [[block] findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan_stitch: no port $name"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [block] $name]
    $bterm connect $net
  }
  return $net
}

proc output_net {iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [block] $name]
    $iterm connect $net
  }
  return $net
}

# The RTL drives the scan outputs low. Their drivers are removed, back to the
# tie cell, once nothing else reads them.
proc free_output_port {name} {
  set bterm [[block] findBTerm $name]
  set net [$bterm getNet]
  $bterm disconnect
  while {$net ne "NULL" && [llength [$net getBTerms]] == 0 && [llength [$net getITerms]] == 1} {
    set only [lindex [$net getITerms] 0]
    if {![$only isOutputSignal]} {
      break
    }
    set driver [$only getInst]
    set upstream "NULL"
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        set upstream [$iterm getNet]
      }
    }
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    set net $upstream
  }
  return $bterm
}

set chain_count 4
set band_height 20.0

set located {}
foreach inst [insts_of_master sg13g2_sdfrbp*] {
  lassign [$inst getLocation] x y
  lappend located [list $inst [microns $x] [microns $y]]
}
set located [lsort -real -index 1 $located]
set total [llength $located]
if {$total < $chain_count} {
  error "scan_stitch: $total scan flops for $chain_count chains"
}

for {set chain 0} {$chain < $chain_count} {incr chain} {
  set first [expr {$chain * $total / $chain_count}]
  set last  [expr {($chain + 1) * $total / $chain_count - 1}]
  set stripe [lrange $located $first $last]
  set half [expr {[llength $stripe] / 2}]
  set order [concat \
    [serpentine [lrange $stripe 0 [expr {$half - 1}]] $band_height 1] \
    [serpentine [lrange $stripe $half end] $band_height 0]]

  set previous [port_net "scan_in\[$chain\]"]
  set link 0
  foreach inst $order {
    [$inst findITerm SCD] connect $previous
    set previous [output_net [$inst findITerm Q] "scan_chain${chain}_$link"]
    incr link
  }
  [free_output_port "scan_out\[$chain\]"] connect $previous
  puts "scan_stitch: chain $chain holds [llength $order] flops"
}
