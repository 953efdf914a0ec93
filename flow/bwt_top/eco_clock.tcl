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

# Pin drivers
# The partitions' trees were built for the BUFx4 that their constraints put
# on every input, core_clk included, so no pin gets a weaker driver. A
# slower edge at the pin delays every sink behind it, which the pin's own
# arrival does not show.
set pin_masters [lrange $trim_masters [lsearch -exact $trim_masters BUFx4_ASAP7_75t_L] end]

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
  foreach master $pin_masters {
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

# Clock gates
# The tree builder does not balance the trees behind clock gates against one
# another. On the routed top of the fourth pass the 23 gates of the ingest
# buffer's branch reached their flops between 314 and 340 ps at FF, and 654
# of the 833 endpoints under 5 ps of hold slack were scan-shift paths
# between flops of that branch. Each gate, and then the first buffer of its
# tree, takes the size whose routed arrival at its flops lies nearest the
# mean of its branch's gated flops at SS and at FF alike. The branch means
# stay where they are.
# The first driver above an input pin, through the A pins of the buffers
# and inverters on the way, for which the test command returns 1; NULL if
# the walk ends first.
proc clock_driver_above {iterm test} {
  for {set guard 1} {$guard < 40} {incr guard} {
    set driver NULL
    foreach other [[$iterm getNet] getITerms] {
      if {[$other isOutputSignal]} {
        set driver [$other getInst]
      }
    }
    if {$driver eq "NULL"} {
      return NULL
    }
    if {[{*}$test $driver]} {
      return $driver
    }
    set iterm [$driver findITerm A]
    if {$iterm eq "NULL"} {
      return NULL
    }
  }
  return NULL
}

proc is_clock_gate {inst} {
  return [string match ICG* [[$inst getMaster] getName]]
}

proc is_branch_gate_buffer {inst} {
  return [string match clock_branch_gates_* [$inst getName]]
}

proc gate_of_sink {iterm} {
  return [clock_driver_above $iterm is_clock_gate]
}

# The name of the branch buffer that feeds a gate, or "" if none does.
proc gate_branch {gate} {
  set driver [clock_driver_above [$gate findITerm CLK] is_branch_gate_buffer]
  return [expr {$driver eq "NULL" ? "" : [$driver getName]}]
}

# Mean arrival of each gate's flops at SS and FF, in ps
proc gate_means {} {
  global gate_sinks
  sta::worst_slack_cmd max
  set means [dict create]
  dict for {gate pins} $gate_sinks {
    set slow 0.0
    set fast 0.0
    foreach pin $pins {
      set found [::clock_arrival::at_vertex [lindex [[get_pins $pin] vertices] 0] rise]
      set slow [expr {$slow + [lindex [dict get $found core_clk slow] 0] * 1e12}]
      set fast [expr {$fast + [lindex [dict get $found core_clk fast] 0] * 1e12}]
    }
    dict set means $gate [list [expr {$slow / [llength $pins]}] [expr {$fast / [llength $pins]}]]
  }
  return $means
}

set gate_sinks [dict create]
dict for {pin corners} [dict get [::clock_arrival::latencies] core_clk] {
  set iterm [sta::sta_to_db_pin $pin]
  if {[[[$iterm getInst] getMaster] isBlock]} {
    continue
  }
  set gate [gate_of_sink $iterm]
  if {$gate ne "NULL"} {
    dict lappend gate_sinks [$gate getName] [get_full_name $pin]
  }
}
set gate_targets [dict create]
set branch_sums  [dict create]
set before [gate_means]
dict for {gate pins} $gate_sinks {
  set branch [gate_branch [$block findInst $gate]]
  if {$branch eq ""} {
    error "eco_clock: the gate $gate hangs on no gate branch"
  }
  lassign [dict get $before $gate] slow fast
  set count [llength $pins]
  if {[dict exists $branch_sums $branch]} {
    lassign [dict get $branch_sums $branch] sum_slow sum_fast sum_count
  } else {
    lassign {0.0 0.0 0} sum_slow sum_fast sum_count
  }
  dict set branch_sums $branch [list [expr {$sum_slow + $slow * $count}] \
    [expr {$sum_fast + $fast * $count}] [expr {$sum_count + $count}]]
  dict set gate_branches $gate $branch
}
dict for {gate branch} $gate_branches {
  lassign [dict get $branch_sums $branch] sum_slow sum_fast sum_count
  dict set gate_targets $gate [list [expr {$sum_slow / $sum_count}] [expr {$sum_fast / $sum_count}]]
}

# Each candidate master goes on every item at once, and each item keeps the
# one whose arrivals lie nearest its targets.
proc trim_gate_items {items masters} {
  global gate_targets
  set db      [ord::get_db]
  set results [dict create]
  foreach master $masters {
    foreach item $items {
      [lindex $item 1] swapMaster [$db findMaster $master]
    }
    set means [gate_means]
    foreach item $items {
      set gate [lindex $item 0]
      lassign [dict get $means $gate] slow fast
      lassign [dict get $gate_targets $gate] target_slow target_fast
      dict lappend results $gate [list [expr {abs($slow - $target_slow) + abs($fast - $target_fast)}] \
        $master $slow $fast]
    }
  }
  foreach item $items {
    lassign [lindex [lsort -real -index 0 [dict get $results [lindex $item 0]]] 0] cost master slow fast
    [lindex $item 1] swapMaster [$db findMaster $master]
  }
}

set gate_items {}
set root_items {}
dict for {gate pins} $gate_sinks {
  set inst [$block findInst $gate]
  lappend gate_items [list $gate $inst]
  set loads {}
  foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads [$iterm getInst]
    }
  }
  if {[llength $loads] == 1 && [string match BUF* [[[lindex $loads 0] getMaster] getName]]} {
    lappend root_items [list $gate [lindex $loads 0]]
  }
}
# A second round sizes each gate again for its tree's new first buffer, and
# that buffer again for the gate.
for {set round 1} {$round <= 2} {incr round} {
  trim_gate_items $gate_items {ICGx1_ASAP7_75t_L ICGx2_ASAP7_75t_L ICGx3_ASAP7_75t_L
    ICGx4_ASAP7_75t_L ICGx5_ASAP7_75t_L}
  trim_gate_items $root_items $trim_masters
}
set after [gate_means]
dict for {gate pins} $gate_sinks {
  lassign [dict get $before $gate] slow_before fast_before
  lassign [dict get $after $gate] slow fast
  lassign [dict get $gate_targets $gate] target_slow target_fast
  set root ""
  foreach item $root_items {
    if {[lindex $item 0] eq $gate} {
      set root [[[lindex $item 1] getMaster] getName]
    }
  }
  puts [format "eco_clock: gate %-45s %-18s %-20s %4d flops, SS %6.1f -> %6.1f (%6.1f), FF %6.1f -> %6.1f (%6.1f) ps" \
    $gate [[[$block findInst $gate] getMaster] getName] $root [llength $pins] \
    $slow_before $slow $target_slow $fast_before $fast $target_fast]
}
