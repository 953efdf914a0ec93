# ----------------------------------------------------------------------------
# pins.tcl: bwt_top pin sides
# ----------------------------------------------------------------------------
# Ingest, the register port, the resets and scan are on the west edge of the
# northwest quarter, the ingest stream above the register port. The clock
# enters at the middle of the south edge, between u_pass1 and u_pass2. The
# output to the entropy coder leaves through the notch's west edge just
# above its inner corner, beside the frame's out_* pins.
#
# The pin placer's edge regions fail on an L-shaped outline, so every pin of
# the top is placed here, in columns of M6 tracks.
set half_width  [expr {$die_width / 2.0}]
set half_height [expr {$die_height / 2.0}]

proc place_pin_column {names x y pitch} {
  foreach name [lsort -dictionary $names] {
    set y [snap_to_track M6 $y]
    place_pin -pin_name $name -layer M6 -location [list $x $y] -pin_size {0.4 0.032}
    set y [expr {$y + $pitch}]
  }
}

# Clock
place_pin -pin_name core_clk -layer M7 -location [list [snap_to_track M7 $half_width] 0] \
  -pin_size {0.032 0.4} -force_to_die_boundary

# West edge
place_pin_column [port_names {reg_* core_rst_n scan_* test_mode}] 0.2 [expr {$half_height + 5}] 0.64
place_pin_column [port_names s_axis_*] 0.2 [expr {$half_height + 75}] 0.64

# Notch
place_pin_column [port_names m_axis_*] [expr {$half_width - 0.2}] [expr {$half_height + 1}] 0.384

# Inputs under case analysis
# buffer_ports leaves the inputs that the functional constraints hold by case
# analysis. test_mode then ran from its pin to the five partitions with no
# cell, at 360 ps of slew, which no drive repair could mend. Each gets a
# buffer here, whose net the drive repairs can size and split.
foreach port {scan_en test_mode} {
  set port_net [[[ord::get_db_block] findBTerm $port] getNet]
  insert_buffer -net [$port_net getName] -buffer_cell BUFx4_ASAP7_75t_$::env(PRIMARY_VT) \
    -buffer_name port_buffer_$port
}

