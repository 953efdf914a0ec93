# ----------------------------------------------------------------------------
# pins.tcl: bwt_frame pin sides
# ----------------------------------------------------------------------------
# The links are on the south edge, which faces the spine. Pass 0 lies to the
# west, so dn_* take the west half, and the return from pass 3 comes in from
# the east half. The output leaves at the southeast corner towards the output
# buffer at the notch's inner corner. Ingest and status face the top logic on
# the west edge, below block copy 0.
set half [expr {$die_width / 2.0}]

place_pin -pin_name core_clk -layer M5 -location [list [snap_to_track M5 $half] 0] \
  -pin_size {0.024 0.4} -force_to_die_boundary

set_io_pin_constraint -pin_names [port_names dn_*] -region bottom:0-[expr {$half - 14}]
set_io_pin_constraint -pin_names [port_names up_*] -region bottom:[expr {$half + 14}]-$die_width
set_io_pin_constraint -pin_names [port_names {rst_n period_* scan_* test_mode}] \
  -region bottom:[expr {$half - 12}]-[expr {$half + 12}]
set_io_pin_constraint -pin_names [port_names out_*] -region right:0-30
set_io_pin_constraint -pin_names [port_names {in_* stat_*}] -region left:0-[expr {$die_height - 90}]
