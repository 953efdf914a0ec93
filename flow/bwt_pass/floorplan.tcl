# ----------------------------------------------------------------------------
# floorplan.tcl: bwt_pass macro placement
# ----------------------------------------------------------------------------
# The pins are on the north edge, so the macros fill the south half. Each
# block copy stands in a south corner and serves its own lane. The order
# buffer forms two towers between them, each a back-to-back pair of bank
# columns two macros high, with group 0 below group 1. Every macro turns its
# pin edge to a logic channel: copy 0, bank 0 in channel 1, banks 1 and 2 in
# channel 2, bank 3 and copy 1 in channel 3. The two macros of a bank sit one
# above the other on one channel, where their shared write nets run.
lassign [core_box] core_left core_bottom core_right core_top

set copy0  [find_macro {u_store.g_copy[0].u_ram.u_macro}]
set copy1  [find_macro {u_store.g_copy[1].u_ram.u_macro}]
set starts [find_macro u_starts.u_ram.u_macro]
lassign [macro_size $copy0] copy_width copy_height
lassign [macro_size [find_macro {u_order.g_group[0].g_bank[0].u_ram.u_macro}]] bank_width bank_height
set tower_width [expr {2 * $bank_width}]
set channel     [expr {($core_right - $core_left - 2 * $copy_width - 2 * $tower_width) / 3.0}]

# Block copies
# Copy 1 stands 0.108 um in from the core's east edge. Flush with it, the M5
# strap over its pin edge reached the SRAM's M4 supply pins only in their
# first 52 nm, and its vias there stood 39 nm from the signal wires that end
# on the pins, against 40 nm (M4.S.2). Moved in, the strap lies wholly over
# the supply pins, and its vias stand 113 nm from those wires.
set copy1_inset 0.108
place_macro -macro_name $copy0 -location [list $core_left $core_bottom] -orientation MY
place_macro -macro_name $copy1 -location [list [expr {$core_right - $copy_width - $copy1_inset}] $core_bottom] \
  -orientation R0

# Order buffer towers
set tower_west [snap [expr {$core_left + $copy_width + $channel}] 0.054]
set tower_east [snap [expr {$core_right - $copy_width - $channel - $tower_width}] 0.054]
set columns [list \
  0 $tower_west R0 \
  1 [expr {$tower_west + $bank_width}] MY \
  2 $tower_east R0 \
  3 [expr {$tower_east + $bank_width}] MY]
foreach {bank x orientation} $columns {
  foreach group {0 1} {
    set name [find_macro "u_order.g_group\[$group\].g_bank\[$bank\].u_ram.u_macro"]
    place_macro -macro_name $name -location [list $x [expr {$core_bottom + $group * $bank_height}]] \
      -orientation $orientation
  }
}

# Bucket starts
# It stands on copy 0, nearest the up_* pins that write it, two rows above
# it. Abutted, its rd_out[0] pin lay 48 nm above copy 0's M4 obstruction, and
# the wire into that pin kept one M4 spacing marker through every router
# iteration.
set starts_gap 0.54
place_macro -macro_name $starts \
  -location [list $core_left [expr {$core_bottom + $copy_height + $starts_gap}]] -orientation MY

puts [format "floorplan: %.2f um channels between macro columns" $channel]
