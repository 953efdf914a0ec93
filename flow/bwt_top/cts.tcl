# ----------------------------------------------------------------------------
# cts.tcl: top clock trunk, spine H-tree, partition pins and top branches
# ----------------------------------------------------------------------------
source flow/common/setup.tcl
source flow/common/clock_procs.tcl

read_db $level_dir/place.odb
read_constraints

# The trunk and the arms are long enough that the router takes them to M6
# and M7, so their wires are estimated on M6.
set ::clock_wire_layer M6
set_wire_rc -clock -layer M6
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
lassign [die_size] width height

# Targets at the slow corner
# Every partition pin is reached at one arrival, no earlier than 240 ps, and
# the top's own flops at that arrival plus the partitions' common sink target.
set pin_floor     240.0
set sink_target   280.0
set trunk_master  BUFx16f_ASAP7_75t_L
set delay_master  BUFx4_ASAP7_75t_L

proc place_buffer {name master_name x y input_net} {
  set block  [ord::get_db_block]
  set units  [$block getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster $master_name]
  set inst   [odb::dbInst_create $block $master $name]
  $inst setLocation [expr {int($x * $units) - [$master getWidth] / 2}] \
    [expr {int($y * $units) - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
  [$inst findITerm A] connect $input_net
  set output_net [odb::dbNet_create $block ${name}_net]
  $output_net setSigType CLOCK
  [$inst findITerm Y] connect $output_net
  return $output_net
}

# Sinks
set port_net       [[$block findBTerm core_clk] getNet]
set partition_pins {}
set top_sinks      {}
foreach iterm [$port_net getITerms] {
  if {[$iterm isOutputSignal]} {
    continue
  }
  if {[[[$iterm getInst] getMaster] isBlock]} {
    lappend partition_pins $iterm
  } else {
    lappend top_sinks $iterm
  }
}
puts "cts: [llength $partition_pins] partition clock pins, [llength $top_sinks] top sinks"
foreach iterm [concat $partition_pins $top_sinks] {
  $iterm disconnect
}

# Trunk and H-tree
# The clock enters at the middle of the south edge and runs up the channel
# between u_pass1 and u_pass2 to the hub in the spine. The H-tree arms give
# every tap the same wire length from the hub.
set pass_top  [expr {[[[$block findInst u_pass0] getBBox] yMax] / double($units)}]
set frame_bottom [expr {[[[$block findInst u_frame] getBBox] yMin] / double($units)}]
set spine_y   [expr {($pass_top + $frame_bottom) / 2.0}]
set hub_x     [expr {$width / 2.0}]

set trunk_net [place_buffer clock_trunk_0 $trunk_master $hub_x 3.0 $port_net]
set trunk_net [place_buffer clock_trunk_1 $trunk_master $hub_x [expr {$spine_y / 2.0}] $trunk_net]
set hub_net   [place_buffer clock_hub $trunk_master $hub_x $spine_y $trunk_net]
set west_net  [place_buffer clock_arm_west $trunk_master [expr {$width / 4.0}] $spine_y $hub_net]
set east_net  [place_buffer clock_arm_east $trunk_master [expr {3.0 * $width / 4.0}] $spine_y $hub_net]
set tap_nets  {}
foreach k {0 1 2 3} {
  set arm [expr {$k < 2 ? $west_net : $east_net}]
  set tap_x($k) [expr {(2 * $k + 1) * $width / 8.0}]
  lappend tap_nets [place_buffer clock_tap_$k $trunk_master $tap_x($k) $spine_y $arm]
}

# Partition pins
# Each pin hangs on its tap's net, and a delay chain ahead of the pin trims
# it alone.
foreach iterm $partition_pins {
  set name [[$iterm getInst] getName]
  if {$name eq "u_frame"} {
    set k 1
  } else {
    regexp {u_pass(\d)} $name -> k
  }
  $iterm connect [lindex $tap_nets $k]
}

# Top branches
# The top's flops and latches join the branch of the nearest tap, and its
# clock gates a second branch of that tap, so that the gated flops can be
# trimmed apart from the others. The tree builder gives each branch its own
# tree.
set branch_nets {}
foreach k {0 1 2 3} {
  set branch_sinks(flops,$k) {}
  set branch_sinks(gates,$k) {}
}
foreach iterm $top_sinks {
  lassign [$iterm getAvgXY] ok x y
  set best 0
  foreach k {1 2 3} {
    if {abs($x / double($units) - $tap_x($k)) < abs($x / double($units) - $tap_x($best))} {
      set best $k
    }
  }
  set kind [expr {[string match ICG* [[[$iterm getInst] getMaster] getName]] ? "gates" : "flops"}]
  lappend branch_sinks($kind,$best) $iterm
}
foreach k {0 1 2 3} {
  foreach kind {flops gates} offset {4.0 6.0} {
    if {[llength $branch_sinks($kind,$k)] == 0} {
      continue
    }
    set net [place_buffer clock_branch_${kind}_$k $trunk_master $tap_x($k) \
      [expr {$spine_y + $offset}] [lindex $tap_nets $k]]
    foreach iterm $branch_sinks($kind,$k) {
      $iterm connect $net
    }
    lappend branch_nets [$net getName]
    puts "cts: branch $kind $k has [llength $branch_sinks($kind,$k)] sinks"
  }
}

# Branch trees, the trees behind the top's clock gates, and the register
# clock's tree. A gated net gets a tree only when it is listed.
# The tree builder cannot look up escaped names, so the gated nets are
# renamed first.
set gated_nets {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    set net [[$inst findITerm GCLK] getNet]
    if {$net ne "NULL"} {
      $net rename "clock_gated_[llength $gated_nets]"
      lappend gated_nets [$net getName]
    }
  }
}
puts "cts: [llength $gated_nets] gated nets"
set reg_net [[[$block findBTerm reg_clk] getNet] getName]
clock_tree_synthesis \
  -clk_nets  [concat $branch_nets $gated_nets $reg_net] \
  -buf_list  {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
  -sink_clustering_enable
detailed_placement

set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement

# Arrival at a pin, in ps at the slow corner
proc pin_arrival {pin_name} {
  return [sink_mean [list $pin_name]]
}

# Delay ahead of one load: the load moves behind a chain of buffers that
# starts on its present net.
proc add_load_delay {iterm count master_name prefix} {
  set block  [ord::get_db_block]
  set units  [$block getDbUnitsPerMicron]
  set net    [$iterm getNet]
  lassign [$iterm getAvgXY] ok x y
  set index 0
  while {[$block findInst "${prefix}_$index"] ne "NULL"} {
    incr index
  }
  $iterm disconnect
  for {set added 0} {$added < $count} {incr added; incr index} {
    set net [place_buffer "${prefix}_$index" $master_name [expr {$x / double($units)}] \
      [expr {$y / double($units)}] $net]
  }
  $iterm connect $net
}

# Trim
# Each chain is sized from the measured delay of its first buffer. Two
# rounds take up the change of load and placement.
proc trim {iterm target prefix arrival_proc} {
  global delay_master
  set before [$arrival_proc]
  if {$before > $target - 5} {
    return [list $before 0]
  }
  add_load_delay $iterm 1 $delay_master $prefix
  estimate_parasitics -placement
  set after [$arrival_proc]
  set step  [expr {max($after - $before, 5.0)}]
  set count [expr {int(round(($target - $after) / $step))}]
  if {$count > 0} {
    add_load_delay $iterm $count $delay_master $prefix
    estimate_parasitics -placement
  }
  return [list [$arrival_proc] [expr {$count + 1}]]
}

foreach iterm $partition_pins {
  set inst_name [[$iterm getInst] getName]
  proc arrival_$inst_name {} "pin_arrival [iterm_name $iterm]"
}
# Two rounds, since the first reading after the tree builder can be stale.
foreach round {1 2} {
  set pin_target $pin_floor
  foreach iterm $partition_pins {
    set inst_name [[$iterm getInst] getName]
    set arrival [arrival_$inst_name]
    puts [format "cts: %-8s pin arrives at %6.1f ps" $inst_name $arrival]
    set pin_target [expr {max($pin_target, $arrival)}]
  }
  foreach iterm $partition_pins {
    set inst_name [[$iterm getInst] getName]
    lassign [trim $iterm $pin_target "clock_pin_delay_$inst_name" arrival_$inst_name] arrival count
    puts [format "cts: %-8s pin %6.1f ps after %d delay buffers" $inst_name $arrival $count]
  }
}
set flop_target [expr {$pin_target + $sink_target}]
puts [format "cts: pin target %.1f ps, flop target %.1f ps" $pin_target $flop_target]

# The clock gate of a register clock pin, or an empty name for an ungated
# pin
proc clock_gate_of {iterm} {
  while {1} {
    set driver ""
    foreach other [[$iterm getNet] getITerms] {
      if {[$other isOutputSignal]} {
        set driver [$other getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    if {[string match ICG* [[$driver getMaster] getName]]} {
      return [$driver getName]
    }
    set iterm [$driver findITerm A]
    if {$iterm eq "NULL"} {
      return ""
    }
  }
}

# Each branch is trimmed on the mean of the flops that it clocks, through
# its clock gates for a gate branch.
set gate_branch [dict create]
foreach k {0 1 2 3} {
  foreach iterm $branch_sinks(gates,$k) {
    dict set gate_branch [[$iterm getInst] getName] $k
  }
}
foreach k {0 1 2 3} {
  set measured(flops,$k) {}
  set measured(gates,$k) {}
  foreach iterm $branch_sinks(flops,$k) {
    lappend measured(flops,$k) [iterm_name $iterm]
  }
}
dict for {pin corners} [dict get [::clock_arrival::latencies] core_clk] {
  set iterm [sta::sta_to_db_pin $pin]
  set gate [clock_gate_of $iterm]
  if {$gate ne "" && [dict exists $gate_branch $gate]} {
    lappend measured(gates,[dict get $gate_branch $gate]) [get_full_name $pin]
  }
}
foreach k {0 1 2 3} {
  foreach kind {flops gates} {
    set buffer [$block findInst clock_branch_${kind}_$k]
    if {$buffer eq "NULL" || [llength $measured($kind,$k)] == 0} {
      continue
    }
    proc arrival_${kind}_$k {} [list sink_mean $measured($kind,$k)]
    lassign [trim [$buffer findITerm A] $flop_target "clock_branch_delay_${kind}_$k" arrival_${kind}_$k] \
      arrival count
    puts [format "cts: branch %s %d mean %6.1f ps over %d flops after %d delay buffers" \
      $kind $k $arrival [llength $measured($kind,$k)] $count]
  }
}
balance_leaves $flop_target 6
detailed_placement
read_constraints
estimate_parasitics -placement
report_tree "window"
foreach iterm $partition_pins {
  set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  puts [format "cts: %-16s arrival %6.1f ps" $name [pin_arrival $name]]
}

# Hold before repair
report_checks -path_delay min -group_path_count 40 -digits 1 -scenes fast \
  > $level_dir/reports/cts_hold_before.txt
report_checks -path_delay min -group_path_count 40 -digits 1 -scenes slow \
  > $level_dir/reports/cts_hold_before_slow.txt

# Repair
repair_design
repair_timing -setup -skip_last_gasp
unset_dont_use {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
repair_timing -hold -hold_margin 10 -allow_setup_violations
set_dont_use {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_tree "repaired"

# Reports
set reports $level_dir/reports
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 \
  -scenes slow > $reports/cts_setup.txt
report_checks -path_delay min -group_path_count 20 -digits 1 -scenes fast > $reports/cts_hold.txt
report_stage_summary cts

write_db $level_dir/cts.odb
