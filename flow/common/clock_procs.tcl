# ----------------------------------------------------------------------------
# clock_procs.tcl: clock tree edits and stage reports
# ----------------------------------------------------------------------------
source /opt/signoff/sdc.tcl

proc macro_clock_iterms {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] || ![string match fake* [$master getName]]} {
      continue
    }
    foreach pin {clk wclk rclk} {
      set iterm [$inst findITerm $pin]
      if {$iterm ne "NULL"} {
        lappend found $iterm
      }
    }
  }
  return $found
}

proc detach_macro_clock_pins {} {
  set detached {}
  foreach iterm [macro_clock_iterms] {
    if {[$iterm getNet] ne "NULL"} {
      $iterm disconnect
      lappend detached $iterm
    }
  }
  puts "clock: [llength $detached] macro clock pins detached"
  return $detached
}

# True when the clock reaches the instance's input through no clock gate
proc ungated {inst} {
  while {1} {
    set input [$inst findITerm A]
    if {$input eq "NULL"} {
      set input [$inst findITerm CLK]
    }
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      return 0
    }
    set driver ""
    foreach iterm [[$input getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return 1
    }
    if {[string match ICG* [[$driver getMaster] getName]]} {
      return 0
    }
    set inst $driver
  }
}

# Each macro clock pin gets a buffer of its own beside the pin, fed from the
# nearest ungated branch of the register tree above the leaves, and a delay
# chain ahead of that buffer brings the pin to the flops' target. A net
# behind a clock gate would stop the macro's clock with that gate's enable.
proc attach_macro_clock_pins {iterms target} {
  set block    [ord::get_db_block]
  set branches {}
  foreach inst [$block getInsts] {
    if {![string match BUF* [[$inst getMaster] getName]]} {
      continue
    }
    set net [[$inst findITerm Y] getNet]
    if {$net eq "NULL" || [$net getSigType] ne "CLOCK"} {
      continue
    }
    set buffers 0
    foreach load [$net getITerms] {
      if {[$load isInputSignal] && [string match BUF* [[[$load getInst] getMaster] getName]]} {
        incr buffers
      }
    }
    if {$buffers > 0 && [ungated $inst]} {
      lappend branches $inst
    }
  }

  # Only branches well ahead of the target leave room for the macro's own
  # buffer and the wire to it.
  set early {}
  foreach branch $branches {
    if {[sink_mean [list "[$branch getName]/Y"]] < $target - 70} {
      lappend early $branch
    }
  }
  set branches $early
  if {[llength $branches] == 0} {
    error "clock: no ungated branch found for the macro clock pins"
  }
  set master [[ord::get_db] findMaster BUFx8_ASAP7_75t_L]
  set index 0
  set buffers {}
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] ok x y
    set best {}
    set best_distance 1e18
    foreach branch $branches {
      lassign [$branch getLocation] branch_x branch_y
      set distance [expr {abs($branch_x - $x) + abs($branch_y - $y)}]
      if {$distance < $best_distance} {
        set best_distance $distance
        set best $branch
      }
    }
    set buffer [odb::dbInst_create $block $master "clock_macro_$index"]
    set macro_box [[$iterm getInst] getBBox]
    $buffer setLocation [expr {max([$macro_box xMin] - 2 * [$master getWidth], 0)}] \
      [expr {$y - [$master getHeight] / 2}]
    $buffer setPlacementStatus PLACED
    [$buffer findITerm A] connect [[$best findITerm Y] getNet]
    set net [odb::dbNet_create $block "clock_macro_net_$index"]
    $net setSigType CLOCK
    [$buffer findITerm Y] connect $net
    $iterm connect $net
    lappend buffers [list $buffer $iterm]
    incr index
  }
  global_connect
  estimate_parasitics -placement

  # Delay chains, sized from a first buffer in each
  set before [dict create]
  foreach item $buffers {
    lassign $item buffer iterm
    set mean [sink_mean [list [iterm_name $iterm]]]
    if {$mean < $target - 5} {
      dict set before [$buffer getName] $mean
      insert_ahead [$buffer findITerm A] 1 BUFx4_ASAP7_75t_L "clock_macro_delay_[$buffer getName]"
    }
  }
  estimate_parasitics -placement
  foreach item $buffers {
    lassign $item buffer iterm
    if {![dict exists $before [$buffer getName]]} {
      continue
    }
    set first [dict get $before [$buffer getName]]
    set mean  [sink_mean [list [iterm_name $iterm]]]
    set step  [expr {max($mean - $first, 5.0)}]
    set count [expr {int(round(($target - $mean) / $step))}]
    if {$count > 0} {
      insert_ahead [$buffer findITerm A] $count BUFx4_ASAP7_75t_L "clock_macro_delay_[$buffer getName]"
    }
  }
  estimate_parasitics -placement
  foreach item $buffers {
    lassign $item buffer iterm
    puts [format "clock: %-50s %6.1f ps" [iterm_name $iterm] [sink_mean [list [iterm_name $iterm]]]]
  }
  puts "clock: [llength $iterms] macro clock pins hung on [llength $branches] ungated branches"
}

# Insertion delay of the register clock pins at each corner, from the clock
# port, and the spread between the earliest and latest sink. A partition's
# clock pin is no sink here.
proc report_tree {label} {
  set latencies [::clock_arrival::latencies]
  foreach clock [dict keys $latencies] {
    set times {}
    dict for {pin corners} [dict get $latencies $clock] {
      if {[string match bwt_* [[[[sta::sta_to_db_pin $pin] getInst] getMaster] getName]]} {
        continue
      }
      dict for {corner time} $corners {
        dict lappend times $corner [expr {$time * 1e12}]
      }
    }
    dict for {corner values} $times {
      set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
      puts [format "tree %-9s %-9s %-7s sinks %5d  min %6.1f  mean %6.1f  max %6.1f  spread %5.1f ps" \
        $label $clock $corner [llength $values] [tcl::mathfunc::min {*}$values] $mean \
        [tcl::mathfunc::max {*}$values] \
        [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]]
    }
  }
}

# Slack, cell counts, threshold voltage shares and utilization of a stage
proc report_stage_summary {stage} {
  global level level_dir
  set block      [ord::get_db_block]
  set core       [$block getCoreArea]
  set core_area  [expr {[$core dx] * [$core dy] / 1e6}]
  set cell_area  0.0
  set macro_area 0.0
  set hold_area  0.0
  set cells      0
  set vt_count   [dict create L 0 R 0 SL 0]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area   [expr {[$master getWidth] * [$master getHeight] / 1e6}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
      continue
    }
    if {[$master getType] ne "CORE"} {
      continue
    }
    set cell_area [expr {$cell_area + $area}]
    incr cells
    if {[regexp {_ASAP7_75t_(SL|L|R)$} [$master getName] -> vt]} {
      dict incr vt_count $vt
    }
    if {[string match hold* [$inst getName]]} {
      set hold_area [expr {$hold_area + $area}]
    }
  }
  set summary [open $level_dir/reports/${stage}_summary.txt w]
  foreach scene [sta::scenes] {
    puts $summary [format "setup wns %-7s ps %.1f" $scene [worst_slack -max -scene $scene]]
    puts $summary [format "hold wns %-7s ps  %.1f" $scene [worst_slack -min -scene $scene]]
  }
  puts $summary [format "setup tns ps        %.1f" [total_negative_slack -max]]
  puts $summary [format "hold tns ps         %.1f" [total_negative_slack -min]]
  puts $summary [format "cells               %d" $cells]
  puts $summary [format "vt L/R/SL pct       %.1f / %.1f / %.1f" \
    [expr {100.0 * [dict get $vt_count L] / $cells}] \
    [expr {100.0 * [dict get $vt_count R] / $cells}] \
    [expr {100.0 * [dict get $vt_count SL] / $cells}]]
  puts $summary [format "cell area um2       %.1f" $cell_area]
  puts $summary [format "hold buffer area    %.1f (%.1f%%)" $hold_area [expr {100.0 * $hold_area / $cell_area}]]
  puts $summary [format "macro area um2      %.1f" $macro_area]
  puts $summary [format "utilization pct     %.1f" [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
  close $summary
  set summary [open $level_dir/reports/${stage}_summary.txt]
  puts [read $summary]
  close $summary
}

# Slow-corner arrival at a set of clock pins, mean in ps
proc sink_mean {pin_names {corner slow}} {
  sta::worst_slack_cmd max
  set values {}
  foreach name $pin_names {
    set pin   [get_pins $name]
    set found [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    lappend values [expr {[lindex [dict get $found core_clk $corner] 0] * 1e12}]
  }
  return [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
}

proc iterm_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# A chain of buffers ahead of one load, placed at the load and legalized
# later
proc insert_ahead {iterm count master_name prefix} {
  set block  [ord::get_db_block]
  set master [[ord::get_db] findMaster $master_name]
  set net    [$iterm getNet]
  lassign [[$iterm getInst] getLocation] x y
  set index 0
  while {[$block findInst "${prefix}_$index"] ne "NULL"} {
    incr index
  }
  $iterm disconnect
  for {set added 0} {$added < $count} {incr added; incr index} {
    set inst [odb::dbInst_create $block $master "${prefix}_$index"]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $net
    set net [odb::dbNet_create $block "${prefix}_net_$index"]
    $net setSigType CLOCK
    [$inst findITerm Y] connect $net
  }
  $iterm connect $net
  global_connect
}

# Leaves of the tree: each net that drives register or macro clock pins,
# with its driver's clock input and the sink pins' names
proc clock_leaves {} {
  set leaves {}
  dict for {pin corners} [dict get [::clock_arrival::latencies] core_clk] {
    set iterm [sta::sta_to_db_pin $pin]
    # A partition's clock pin is trimmed on its own at the top.
    if {[string match bwt_* [[[$iterm getInst] getMaster] getName]]} {
      continue
    }
    dict lappend leaves [$iterm getNet] [get_full_name $pin]
  }
  set found {}
  dict for {net pins} $leaves {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      continue
    }
    set input [$driver findITerm A]
    if {$input eq "NULL"} {
      set input [$driver findITerm CLK]
    }
    lappend found [list $driver $input $pins]
  }
  return $found
}

# Leaf balancing
# Late leaves get a stronger driver, and early ones a chain of delay buffers
# ahead of their driver, until every leaf mean lies within the tolerance of
# the target. The second round sizes each chain from its first one's delay.
# Every round measures all leaves before it edits any, so that timing is
# updated once a round.
proc leaf_means {} {
  set means {}
  foreach leaf [clock_leaves] {
    lassign $leaf driver input pins
    lappend means [list $driver $input [sink_mean $pins]]
  }
  return $means
}

proc balance_leaves {target tolerance} {
  set db [ord::get_db]
  set upsized 0
  foreach leaf [leaf_means] {
    lassign $leaf driver input mean
    set master [[$driver getMaster] getName]
    if {$mean > $target + $tolerance && [regexp {^BUFx(2|3|4|4f|5|6f|8)_ASAP7_75t_(L|R|SL)$} $master]} {
      $driver swapMaster [$db findMaster BUFx12f_ASAP7_75t_L]
      incr upsized
    }
  }
  estimate_parasitics -placement
  set first [dict create]
  set added 0
  foreach leaf [leaf_means] {
    lassign $leaf driver input mean
    set count [expr {int(($target - $mean) / 20.0)}]
    if {$mean < $target - $tolerance && $count > 0} {
      insert_ahead $input $count BUFx4_ASAP7_75t_L "clock_balance_[$driver getName]"
      dict set first [$driver getName] [list $mean $count]
      incr added $count
    }
  }
  estimate_parasitics -placement
  foreach leaf [leaf_means] {
    lassign $leaf driver input mean
    set step 17.0
    if {[dict exists $first [$driver getName]]} {
      lassign [dict get $first [$driver getName]] before count
      set step [expr {max(($mean - $before) / $count, 8.0)}]
    }
    set count [expr {int(round(($target - $mean) / $step))}]
    if {$mean < $target - $tolerance && $count > 0} {
      insert_ahead $input $count BUFx4_ASAP7_75t_L "clock_balance_[$driver getName]"
      incr added $count
    }
  }
  estimate_parasitics -placement
  puts "clock: $upsized leaf drivers upsized, $added balance buffers added"
}
