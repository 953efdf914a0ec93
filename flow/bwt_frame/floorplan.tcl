# ----------------------------------------------------------------------------
# floorplan.tcl: bwt_frame macro placement
# ----------------------------------------------------------------------------
# The links are on the south edge, so the macros fill the north half, in the
# pass partition's arrangement turned upside down. The block copies stand in
# the north corners, one for each gather lane, and the final order forms two
# towers between them, group 0 on top. Every macro turns its pin edge to a
# logic channel, and the two macros of a bank sit one above the other on it.
lassign [core_box] core_left core_bottom core_right core_top

set copy0  [find_macro {u_store.g_copy[0].u_ram.u_macro}]
set copy1  [find_macro {u_store.g_copy[1].u_ram.u_macro}]
lassign [macro_size $copy0] copy_width copy_height
lassign [macro_size [find_macro {u_order.g_group[0].g_bank[0].u_ram.u_macro}]] bank_width bank_height
set tower_width [expr {2 * $bank_width}]
set channel     [expr {($core_right - $core_left - 2 * $copy_width - 2 * $tower_width) / 3.0}]
set copy_bottom [snap [expr {$core_top - $copy_height}] 0.048 floor]

# Block copies
place_macro -macro_name $copy0 -location [list $core_left $copy_bottom] -orientation MY
place_macro -macro_name $copy1 -location [list [expr {$core_right - $copy_width}] $copy_bottom] \
  -orientation R0

# Final order towers
set tower_west   [snap [expr {$core_left + $copy_width + $channel}] 0.054]
set tower_east   [snap [expr {$core_right - $copy_width - $channel - $tower_width}] 0.054]
set tower_bottom [snap [expr {$core_top - 2 * $bank_height}] 0.048 floor]
set columns [list \
  0 $tower_west R0 \
  1 [expr {$tower_west + $bank_width}] MY \
  2 $tower_east R0 \
  3 [expr {$tower_east + $bank_width}] MY]
foreach {bank x orientation} $columns {
  foreach group {0 1} {
    set name [find_macro "u_order.g_group\[$group\].g_bank\[$bank\].u_ram.u_macro"]
    set y    [expr {$tower_bottom + (1 - $group) * $bank_height}]
    place_macro -macro_name $name -location [list $x $y] -orientation $orientation
  }
}

puts [format "floorplan: %.2f um channels between macro columns" $channel]
