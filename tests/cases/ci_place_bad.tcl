# ----------------------------------------------------------------------------
# ci_place_bad.tcl: pass floorplan with an illegal macro and a loose supply
# ----------------------------------------------------------------------------
# Writes build/ci_place_bad/floorplan.odb from the pass floorplan, with bank 1
# of group 1 moved onto bank 0 of group 1 and the VDD pins removed,
# for the global placement checks to reject.
set source_dir build/bwt_pass
set bad_dir    build/ci_place_bad
file mkdir $bad_dir

read_db $source_dir/floorplan.odb
set block [ord::get_db_block]

set target {}
foreach inst [$block getInsts] {
  if {[string map {\\ {}} [$inst getName]] eq {u_order.g_group[1].g_bank[0].u_ram.u_macro}} {
    set target [list [[$inst getBBox] xMin] [[$inst getBBox] yMin]]
  }
}
foreach inst [$block getInsts] {
  if {[string map {\\ {}} [$inst getName]] eq {u_order.g_group[1].g_bank[1].u_ram.u_macro}} {
    $inst setPlacementStatus PLACED
    $inst setLocation [expr {[lindex $target 0] + 2000}] [lindex $target 1]
    $inst setPlacementStatus FIRM
  }
}

foreach bpin [[$block findBTerm VDD] getBPins] {
  odb::dbBPin_destroy $bpin
}

write_db $bad_dir/floorplan.odb
