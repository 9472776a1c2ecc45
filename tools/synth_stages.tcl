# ==============================================================================
# synth_stages.tcl
# Level synthesis with inner stages for the equivalence checker
# ==============================================================================

# The level's own script runs unchanged, and only its synthesize call gets
# -stages, so the netlist matches the flow's byte for byte.
rename synthesize synthesize_without_stages
proc synthesize {args} {
  synthesize_without_stages {*}$args -stages $::env(SYNTH_STAGES)
}

source $::env(SYNTH_SCRIPT)
