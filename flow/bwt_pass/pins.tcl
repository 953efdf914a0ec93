# ----------------------------------------------------------------------------
# pins.tcl: bwt_pass pin sides
# ----------------------------------------------------------------------------
# Every pin is on the north edge, which faces the spine. Links from upstream
# take the west half and links downstream the east half. The clock pin is at
# the centre of the edge, where the top's spine tap lands.
set half [expr {$die_width / 2.0}]

place_pin -pin_name core_clk -layer M5 -location [list [snap_to_track M5 $half] $die_height] \
  -pin_size {0.024 0.4} -force_to_die_boundary

set_io_pin_constraint -pin_names [port_names up_*] -region top:0-[expr {$half - 14}]
set_io_pin_constraint -pin_names [port_names dn_*] -region top:[expr {$half + 14}]-$die_width
set_io_pin_constraint -pin_names [port_names {rst_n period_* ctx_sel* scan_* test_mode}] \
  -region top:[expr {$half - 12}]-[expr {$half + 12}]
