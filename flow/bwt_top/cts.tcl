# ----------------------------------------------------------------------------
# cts.tcl: top clock trunk, spine H-tree, partition pins and top branches
# ----------------------------------------------------------------------------
source flow/common/setup.tcl
source flow/common/clock_procs.tcl

read_db $level_dir/place.odb
read_constraints
set_wire_rc -clock -layer M5
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
lassign [die_size] width height

# Targets at the slow corner
# Every partition pin is reached at one arrival, and the top's own flops at
# that arrival plus the partitions' common sink target.
set pin_target    240.0
set sink_target   280.0
set flop_target   [expr {$pin_target + $sink_target}]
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
# Each pin has its own net from its tap, so that a delay chain can trim it
# alone.
foreach iterm $partition_pins {
  set name [[$iterm getInst] getName]
  if {$name eq "u_frame"} {
    set k 1
  } else {
    regexp {u_pass(\d)} $name -> k
  }
  lassign [$iterm getAvgXY] ok pin_x pin_y
  set net [place_buffer clock_pin_$name $trunk_master [expr {$pin_x / double($units)}] \
    [expr {$pin_y < $spine_y * $units ? $pin_y / double($units) - 2.0 : $pin_y / double($units) + 2.0}] \
    [lindex $tap_nets $k]]
  $iterm connect $net
}

# Top branches
# The top's flops and latches join the branch of the nearest tap, and the
# tree builder gives each branch its own tree.
set branch_nets {}
foreach k {0 1 2 3} {
  set branch_sinks($k) {}
}
foreach iterm $top_sinks {
  lassign [$iterm getAvgXY] ok x y
  set best 0
  foreach k {1 2 3} {
    if {abs($x / double($units) - $tap_x($k)) < abs($x / double($units) - $tap_x($best))} {
      set best $k
    }
  }
  lappend branch_sinks($best) $iterm
}
foreach k {0 1 2 3} {
  if {[llength $branch_sinks($k)] == 0} {
    continue
  }
  set net [place_buffer clock_branch_$k $trunk_master $tap_x($k) [expr {$spine_y + 4.0}] \
    [lindex $tap_nets $k]]
  foreach iterm $branch_sinks($k) {
    $iterm connect $net
  }
  lappend branch_nets [$net getName]
  puts "cts: branch $k has [llength $branch_sinks($k)] sinks"
}

# Branch trees and the register clock's tree
set reg_net [[[$block findBTerm reg_clk] getNet] getName]
clock_tree_synthesis \
  -clk_nets  [concat $branch_nets $reg_net] \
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
  set pin_name  "$inst_name/[[$iterm getMTerm] getName]"
  proc arrival_$inst_name {} "pin_arrival $pin_name"
  # The chain goes ahead of the pin's own buffer, whose input is the load.
  set buffer [$block findInst clock_pin_$inst_name]
  lassign [trim [$buffer findITerm A] $pin_target "clock_pin_delay_$inst_name" arrival_$inst_name] arrival count
  puts [format "cts: %-8s pin %6.1f ps after %d delay buffers" $inst_name $arrival $count]
}

foreach k {0 1 2 3} {
  set buffer [$block findInst clock_branch_$k]
  if {$buffer eq "NULL"} {
    continue
  }
  set sink_pins {}
  foreach iterm $branch_sinks($k) {
    lappend sink_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  proc arrival_branch_$k {} "
    set values {}
    foreach name {$sink_pins} {
      lappend values \[pin_arrival \$name\]
    }
    return \[expr {\[tcl::mathop::+ {*}\$values\] / \[llength \$values\]}\]
  "
  lassign [trim [$buffer findITerm A] $flop_target "clock_branch_delay_$k" arrival_branch_$k] arrival count
  puts [format "cts: branch %d mean %6.1f ps after %d delay buffers" $k $arrival $count]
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
