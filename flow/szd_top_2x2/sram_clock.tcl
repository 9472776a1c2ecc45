# ============================================================================
# sram_clock.tcl
# SRAM clock strings shortened to their last buffer
# ============================================================================

# The tree builder reached u_state1's clock pin through a string of buffers
# that drive nothing else, which clocked the SRAM 0.38 ns after its own read
# registers and left the read path 0.29 ns of setup slack at sign-off. The
# buffer next to each SRAM's pin stays, and any single-load buffers above it
# are removed, so that it takes its input from the first net with other
# loads. Taking the last buffer too clocked u_state1 0.63 ns before the
# latest partition flop, past the 0.6 ns skew limit. Only buffers are taken,
# so the clock keeps its polarity.
proc single_load_driver {net} {
  set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  set drivers [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}]
  if {[llength $loads] != 1 || [llength $drivers] != 1} {
    return "NULL"
  }
  set buffer [[lindex $drivers 0] getInst]
  if {![string match sg13g2_buf_* [[$buffer getMaster] getName]]} {
    return "NULL"
  }
  return $buffer
}

foreach sram [insts_of_master RM_*] {
  set last [single_load_driver [[$sram findITerm A_CLK] getNet]]
  set removed {}
  while {$last ne "NULL"} {
    set input [$last findITerm A]
    set net [$input getNet]
    set upper [single_load_driver $net]
    if {$upper eq "NULL"} break
    $input disconnect
    $input connect [[$upper findITerm A] getNet]
    lappend removed [$upper getName]
    odb::dbInst_destroy $upper
    odb::dbNet_destroy $net
  }
  puts "sram_clock: [$sram getName] removed [llength $removed] buffers $removed"
}
