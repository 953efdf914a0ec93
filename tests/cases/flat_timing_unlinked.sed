# ----------------------------------------------------------------------------
# flat_timing_unlinked.sed: frame netlist with one unknown flop master
# ----------------------------------------------------------------------------

# The first scan flop of the frame gets a master that no Liberty view holds.
0,/^ SDFHx1_ASAP7_75t_L /s// SDFHx1_ASAP7_75t_Q /
