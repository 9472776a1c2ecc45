# ============================================================================
# scan_stitch.tcl
# Top scan segments stitched by location
# ============================================================================

# Chain k runs from scan_in[k] through the partitions in their RTL order,
# then through a quarter of the top's scan flops, to scan_out[k]. The top's
# segment comes last so that every partition pin stays joined as in the RTL,
# and only the scan_out ports are rewired. The flops are taken in a
# serpentine over columns from west to east, so that a segment covers a
# compact area and consecutive flops stay close.
set column_width 40.0

proc partition_pin_on {net} {
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock] && [$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "scan_stitch: [$net getName] is driven by no partition"
}

proc output_net {iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [block] $name]
    $iterm connect $net
  }
  return $net
}

set keyed {}
foreach inst [insts_of_master sg13g2_sdfrbp*] {
  lassign [$inst getLocation] x y
  set column [expr {int([microns $x] / $column_width)}]
  set along [expr {$column % 2 ? -$y : $y}]
  lappend keyed [list $column $along $inst]
}
set ordered [lmap entry [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
  lindex $entry 2
}]

set chain_count 0
while {[[block] findBTerm "scan_in\[$chain_count\]"] ne "NULL"} {
  incr chain_count
}
set total [llength $ordered]
if {$total < $chain_count} {
  error "scan_stitch: $total scan flops for $chain_count chains"
}

for {set chain 0} {$chain < $chain_count} {incr chain} {
  set port [[block] findBTerm "scan_out\[$chain\]"]
  set port_net [$port getNet]
  set partition_pin [partition_pin_on $port_net]

  set first [expr {$chain * $total / $chain_count}]
  set last  [expr {($chain + 1) * $total / $chain_count - 1}]
  set segment [lrange $ordered $first $last]

  # The segment ends at whichever end lies nearer the port.
  set port_box [[lindex [$port getBPins] 0] getBBox]
  lassign [[lindex $segment 0] getLocation] head_x head_y
  lassign [[lindex $segment end] getLocation] tail_x tail_y
  set head_distance [expr {abs($head_x - [$port_box xMin]) + abs($head_y - [$port_box yMin])}]
  set tail_distance [expr {abs($tail_x - [$port_box xMin]) + abs($tail_y - [$port_box yMin])}]
  if {$head_distance < $tail_distance} {
    set segment [lreverse $segment]
  }

  $partition_pin disconnect
  set previous [odb::dbNet_create [block] "scan_chain${chain}_entry"]
  $partition_pin connect $previous
  set link 0
  foreach inst $segment {
    [$inst findITerm SCD] connect $previous
    set previous [output_net [$inst findITerm Q] "scan_chain${chain}_$link"]
    incr link
  }

  # The port leaves its old net, which then holds no pin.
  $port connect $previous
  if {[llength [$port_net getITerms]] == 0 && [llength [$port_net getBTerms]] == 0} {
    odb::dbNet_destroy $port_net
  }
  puts "scan_stitch: chain $chain holds $link top flops behind [[$partition_pin getInst] getName]"
}
