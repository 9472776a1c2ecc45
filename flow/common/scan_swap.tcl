# ==============================================================================
# scan_swap.tcl
# Scan flops in place of plain flops
# ==============================================================================

# The kit's scan flops have two pins more than the plain ones, which the
# database refuses as a master swap. Each flop is therefore rebuilt under its
# own name with the same nets, and its scan enable joined to scan_en. The
# scan data pins stay open until the chains are stitched after placement.
set scan_enable_port [[block] findBTerm scan_en]
set scan_enable [$scan_enable_port getNet]
if {$scan_enable eq "NULL"} {
  set scan_enable [odb::dbNet_create [block] scan_en]
  $scan_enable_port connect $scan_enable
}

set swapped 0
foreach plain [insts_of_master sg13g2_dfrbp*] {
  set scan_name [regsub {^sg13g2_dfrbp} [[$plain getMaster] getName] sg13g2_sdfrbp]
  set master [[ord::get_db] findMaster $scan_name]
  if {$master eq "NULL"} {
    error "scan_swap: no scan master $scan_name"
  }
  set name [$plain getName]
  $plain rename "${name}.plain"
  set scan [odb::dbInst_create [block] $master $name]
  foreach iterm [$plain getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      [$scan findITerm [[$iterm getMTerm] getName]] connect $net
    }
  }
  [$scan findITerm SCE] connect $scan_enable
  odb::dbInst_destroy $plain
  incr swapped
}

set left [llength [insts_of_master sg13g2_dfrbp*]]
puts "scan_swap: $swapped flops swapped, $left plain flops left"
if {$left} {
  error "scan_swap: plain flops remain"
}
