# ==============================================================================
# settings.tcl
# Settings of the 150 MHz partition that differ
# ==============================================================================

# The grade is the partition's design, szd_band, at a shorter period. Its
# results stay in the grade's own folder.
set level szd_band
