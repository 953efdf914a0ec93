# ----------------------------------------------------------------------------
# eco_clock.tcl: partition clock pins trimmed on the routed top
# ----------------------------------------------------------------------------
# Sourced by the ECO stage (ECO_EDIT_TCL) on the extracted routed database,
# inside its incremental route. The tree stage matches the partition pins on
# the placement estimate, and routing moved them apart: on a trial of this
# flow on the third pass's views the pins of passes 2 and 3 came out 8 and
# 11 ps later than that stage's figure and the others 5 to 8 ps earlier. The
# last buffer of each pin's delay chain takes the size whose routed arrival
# at SS lies nearest the pins' mean, twice; the ECO then routes the nets of
# the resized cells again.
set trim_masters {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx4f_ASAP7_75t_L
  BUFx5_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx10_ASAP7_75t_L
  BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}

set trim_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set pin    [$inst findITerm core_clk]
  set driver NULL
  foreach other [[$pin getNet] getITerms] {
    if {[$other isOutputSignal]} {
      set driver [$other getInst]
    }
  }
  if {$driver eq "NULL" || ![string match clock_pin_delay_* [$driver getName]]} {
    error "eco_clock: [$inst getName]/core_clk has no delay chain of its own"
  }
  lappend trim_pins [list "[$inst getName]/core_clk" $driver]
}

proc trim_pin_arrivals {} {
  global trim_pins
  set arrivals {}
  foreach item $trim_pins {
    lappend arrivals [sink_mean [list [lindex $item 0]] slow]
  }
  return $arrivals
}

set db [ord::get_db]
for {set round 1} {$round <= 2} {incr round} {
  set arrivals [trim_pin_arrivals]
  set target   [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  foreach item $trim_pins arrival $arrivals {
    puts [format "eco_clock: round %d %-16s %-30s %-20s %6.1f ps, target %6.1f ps" $round \
      [lindex $item 0] [[lindex $item 1] getName] [[[lindex $item 1] getMaster] getName] $arrival $target]
  }
  set results [dict create]
  foreach master $trim_masters {
    foreach item $trim_pins {
      [lindex $item 1] swapMaster [$db findMaster $master]
    }
    foreach item $trim_pins arrival [trim_pin_arrivals] {
      dict lappend results [lindex $item 0] [list [expr {abs($arrival - $target)}] $master $arrival]
    }
  }
  foreach item $trim_pins {
    lassign [lindex [lsort -real -index 0 [dict get $results [lindex $item 0]]] 0] cost master arrival
    [lindex $item 1] swapMaster [$db findMaster $master]
  }
}
foreach item $trim_pins arrival [trim_pin_arrivals] {
  puts [format "eco_clock: trimmed %-16s %-20s %6.1f ps" [lindex $item 0] \
    [[[lindex $item 1] getMaster] getName] $arrival]
}
