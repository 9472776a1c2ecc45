# ============================================================================
# scan_stitch.tcl
# Top scan segments stitched by location
# ============================================================================

# Chain k runs from scan_in[k] through one top flop beside u_band0's scan
# pins, then through the partitions in their RTL order and a quarter of the
# other top flops, to scan_out[k]. The head flop gives u_band0's scan inputs
# a register of the top in shift, so that they keep the partition's budget
# whatever the scan_in ports take. A multiplexer on scan_en gives those
# inputs the ports again in functional mode, where the RTL joins them, and
# between the partitions every pin stays joined as in the RTL. The other
# flops are taken in a serpentine over columns from west to east, so that a
# segment covers a compact area.
set column_width 40.0

proc partition_pin_on {net} {
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock] && [$iterm isOutputSignal]} {
      return $iterm
    }
  }
  error "scan_stitch: [$net getName] is driven by no partition"
}

proc partition_input_on {net} {
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] isBlock] && [$iterm isInputSignal]} {
      return $iterm
    }
  }
  error "scan_stitch: [$net getName] reaches no partition input"
}

proc distance_to {inst box} {
  lassign [$inst getLocation] x y
  return [expr {abs($x - [$box xMin]) + abs($y - [$box yMin])}]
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
if {[llength $ordered] < 2 * $chain_count} {
  error "scan_stitch: [llength $ordered] scan flops for $chain_count chains"
}

# Head flops: for each chain the free top flop nearest the partition's scan
# input takes the scan_in port, and the multiplexer in front of that input
# selects the flop in shift and the port otherwise.
set select_master [[ord::get_db] findMaster $scan_head_select]
set scan_enable_net [[[block] findBTerm scan_en] getNet]
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set port [[block] findBTerm "scan_in\[$chain\]"]
  set port_net [$port getNet]
  set partition_pin [partition_input_on $port_net]
  set pin_box [$partition_pin getBBox]
  set nearest [lindex [lsort -integer -index 1 [lmap inst $ordered {
    list $inst [distance_to $inst $pin_box]
  }]] 0 0]
  set ordered [lsearch -all -inline -not -exact $ordered $nearest]
  [$nearest findITerm SCD] connect $port_net

  set select [odb::dbInst_create [block] $select_master "scan_chain${chain}_head_select"]
  $select setLocation [$pin_box xMin] [expr {[$pin_box yMin] - [database_units $row_height]}]
  $select setPlacementStatus PLACED
  $partition_pin disconnect
  [$select findITerm A0] connect $port_net
  [$select findITerm A1] connect [output_net [$nearest findITerm Q] "scan_chain${chain}_head"]
  [$select findITerm S] connect $scan_enable_net
  set entry_net [odb::dbNet_create [block] "scan_chain${chain}_head_entry"]
  [$select findITerm X] connect $entry_net
  $partition_pin connect $entry_net
  lassign [$nearest getLocation] x y
  puts [format "scan_stitch: chain %d head flop %s at (%.1f, %.1f) um drives %s" \
    $chain [$nearest getName] [microns $x] [microns $y] \
    "[[$partition_pin getInst] getName]/[[$partition_pin getMTerm] getName]"]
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
  puts "scan_stitch: chain $chain holds [expr {$link + 1}] top flops, one ahead of the partitions and $link behind [[$partition_pin getInst] getName]"
}
