# ----------------------------------------------------------------------------
# scan_en_held.sdc: shift constraints with scan_en held at 1
# ----------------------------------------------------------------------------
# The level's own shift constraints, with scan_en held constant as a case,
# which leaves no path from scan_en to time.
read_sdc constraints/$::env(SCAN_LEVEL).shift.sdc
set_case_analysis 1 [get_ports scan_en]
