# ============================================================================
# sram_clock.tcl
# SRAM clock pins taken off single-load buffer strings
# ============================================================================

# The tree builder reached u_state1's clock pin through a string of buffers
# that drive nothing else, which clocked the SRAM 0.38 ns after its own read
# registers and left the read path 0.29 ns of setup slack at sign-off. Each
# SRAM's pin is moved up to the first net above the string that has other
# loads, and the string is removed. Only buffers are taken, so the clock
# keeps its polarity.
foreach sram [insts_of_master RM_*] {
  set pin [$sram findITerm A_CLK]
  set removed {}
  while {1} {
    set net [$pin getNet]
    set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
    set drivers [lmap iterm [$net getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}]
    if {[llength $loads] != 1 || [llength $drivers] != 1} break
    set buffer [[lindex $drivers 0] getInst]
    if {![string match sg13g2_buf_* [[$buffer getMaster] getName]]} break
    set upper [[$buffer findITerm A] getNet]
    $pin disconnect
    $pin connect $upper
    lappend removed [$buffer getName]
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $net
  }
  puts "sram_clock: [$sram getName] on [[$pin getNet] getName] with [llength [[$pin getNet] getITerms]] pins, removed $removed"
}
