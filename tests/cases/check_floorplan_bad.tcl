# ----------------------------------------------------------------------------
# check_floorplan_bad.tcl: placed pass with three floorplan faults
# ----------------------------------------------------------------------------
# Writes build/check_floorplan_bad/ from the placed pass database, with block
# copy 1 turned to face the outline, an upstream pin moved into the east half
# and one scan flop's enable cut, for scripts/check_floorplan.py to reject.
set source_dir build/bwt_pass
set bad_dir    build/check_floorplan_bad
file mkdir $bad_dir
file copy -force $source_dir/floorplan.odb $bad_dir/floorplan.odb

read_db $source_dir/place.odb
set block [ord::get_db_block]

foreach inst [$block getInsts] {
  if {[string match {u_store.g_copy\\\[1\\\]*} [$inst getName]]} {
    set corner [list [[$inst getBBox] xMin] [[$inst getBBox] yMin]]
    $inst setPlacementStatus PLACED
    $inst setOrient MY
    $inst setLocation {*}$corner
    $inst setPlacementStatus FIRM
  }
}

set pin  [lindex [[$block findBTerm {up_blk_data[0]}] getBPins] 0]
set box  [lindex [$pin getBoxes] 0]
set die  [$block getDieArea]
set x    [expr {[$die xMax] - 2000}]
odb::dbBox_destroy $box
odb::dbBox_create $pin [[ord::get_db_tech] findLayer M5] [expr {$x - 12}] [expr {[$die yMax] - 400}] \
  [expr {$x + 12}] [$die yMax]

foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    [$inst findITerm SE] disconnect
    break
  }
}

write_db $bad_dir/place.odb
