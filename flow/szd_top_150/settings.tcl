# ============================================================================
# settings.tcl
# Settings of the 150 MHz row top that differ
# ============================================================================

# The grade is the row top's design, szd_top, with the grade's partition
# views. Its results stay in the grade's own folder.
set level szd_top
