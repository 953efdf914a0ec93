# ----------------------------------------------------------------------------
# unread_pins.tcl: keep-outs at unread macro outputs while routing
# ----------------------------------------------------------------------------
# The detailed router keeps the end-of-line keep-out of a wire end poorly
# against the pin of an SRAM output that nothing reads, since that pin has no
# wire: on the pass, a wire of read_data[35] ended in the M4 keep-out of the
# unread read_data[31] of one order bank in every route and every ECO. With
# ROUTE_UNREAD_PIN_KEEPOUT = 1, each such pin gets a routing obstruction on
# its layer, its shape grown by ROUTE_FIX_GROW um, for the time of a detailed
# route, so that no wire ends beside it.

proc unread_pin_keepouts {} {
  if {!$::env(ROUTE_UNREAD_PIN_KEEPOUT)} {
    return {}
  }
  set block  [ord::get_db_block]
  set margin [expr {round($::env(ROUTE_FIX_GROW) * [$block getDbUnitsPerMicron])}]
  set boxes  {}
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND} || [llength [$net getBTerms]] > 0 ||
        [llength [$net getITerms]] != 1} {
      continue
    }
    set iterm [lindex [$net getITerms] 0]
    if {![[[$iterm getInst] getMaster] isBlock] || ![$iterm isOutputSignal]} {
      continue
    }
    foreach geometry [$iterm getGeometries] {
      lassign $geometry layer rect
      lappend boxes [odb::dbObstruction_create $block $layer \
        [expr {[$rect xMin] - $margin}] [expr {[$rect yMin] - $margin}] \
        [expr {[$rect xMax] + $margin}] [expr {[$rect yMax] + $margin}]]
    }
  }
  puts "unread pins: [llength $boxes] keep-outs at unread macro outputs"
  return $boxes
}

proc remove_keepouts {boxes} {
  foreach box $boxes {
    odb::dbObstruction_destroy $box
  }
}
