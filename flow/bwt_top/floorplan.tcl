# ----------------------------------------------------------------------------
# floorplan.tcl: bwt_top partition placement
# ----------------------------------------------------------------------------
# The outline is an L of width W and height H whose northeast quarter belongs
# to the entropy coder, so it has no rows and no wires. The passes fill the
# bottom row in chain order from west to east, each centred in a quarter of
# the width, with the spine channel of width s above them. The frame stands
# in the northwest quarter against the notch's west edge, and the west part
# of that quarter is left to the top's own logic.
lassign [die_size] width height
set spine 20.0
set gap   5.0

lassign [macro_size u_pass0] pass_width pass_height
lassign [macro_size u_frame] frame_width frame_height
set core_bottom [lindex [core_box] 1]

# Pass row
foreach k {0 1 2 3} {
  set x [snap [expr {($k + 0.5) * $width / 4.0 - $pass_width / 2.0}] 0.054]
  place_macro -macro_name u_pass$k -location [list $x $core_bottom] -orientation R0
}
if {$core_bottom + $pass_height > $height / 2.0 - $spine} {
  error "floorplan: the passes reach into the spine"
}

# Frame
set frame_x [snap [expr {$width / 2.0 - $gap - $frame_width}] 0.054]
set frame_y [snap [expr {$height / 2.0 + $gap}] 0.27 ceil]
place_macro -macro_name u_frame -location [list $frame_x $frame_y] -orientation R0

puts [format "floorplan: channels between passes %.2f um, spine %.2f um" \
  [expr {$width / 4.0 - $pass_width}] [expr {$height / 2.0 - $core_bottom - $pass_height}]]
