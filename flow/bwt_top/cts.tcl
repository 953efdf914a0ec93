# ----------------------------------------------------------------------------
# cts.tcl: top clock trunk, spine H-tree, partition pins and top branches
# ----------------------------------------------------------------------------
source flow/common/setup.tcl
source flow/common/clock_procs.tcl

read_db $level_dir/place.odb
read_constraints

# Clock wires are estimated on M6. On the routed top this estimate read the
# partition pins within 17 ps of extraction, where M5 and M4 read 20 to 50 ps
# late.
set ::clock_wire_layer M6
set_wire_rc -clock -layer M6
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
lassign [die_size] width height

# Leaf balancing leaves the lockup latches' early branch as it is built.
rename clock_leaves clock_leaves_all
proc clock_leaves {} {
  set found {}
  foreach leaf [clock_leaves_all] {
    lassign $leaf driver input pins
    set latches 0
    foreach pin $pins {
      if {[string match *u_lockup*/CLK $pin]} {
        incr latches
      }
    }
    if {$latches < [llength $pins]} {
      lappend found $leaf
    }
  }
  return $found
}

# Targets at the slow corner
# Every partition pin is reached at one arrival, no earlier than 250 ps, and
# the top's own flops at that arrival plus the partitions' common sink target.
# The pins are budgeted at 240 ps; on the routed top of the third pass they
# arrived 5 to 15 ps earlier than this stage's estimate (225.0 to 234.7 ps
# flat at SS), so the floor stands 10 ps above the budget. The top's flops
# go to the partitions' sink mean: 250.5 to 256.3 ps after their pins on the
# routed levels of the third pass, where the top's flops came out 11 ps under
# this stage's target of 280 ps.
set pin_floor     250.0
set sink_target   265.0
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

# Lockup latches
# A latch passes its data on the falling edge, so the path from it to the
# next chain's first scan input has half a cycle. Each latch therefore moves
# beside that input, the placement buffers between them go, and the long
# wire falls on the full-cycle side ahead of the latch.
set latch_buffers {}
foreach inst [$block getInsts] {
  if {![string match *u_lockup* [$inst getName]] || ![string match DLL* [[$inst getMaster] getName]]} {
    continue
  }
  set sink NULL
  set net  [[$inst findITerm Q] getNet]
  while {$net ne "NULL"} {
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [$iterm getInst] ne $inst} {
        lappend loads $iterm
      }
    }
    if {[llength $loads] != 1} {
      break
    }
    set load [lindex $loads 0]
    set sink $load
    if {![string match BUF* [[[$load getInst] getMaster] getName]]} {
      break
    }
    set next [[[$load getInst] findITerm Y] getNet]
    if {[llength [$next getBTerms]] > 0} {
      break
    }
    lappend latch_buffers [[$load getInst] getName]
    set net $next
  }
  if {$sink eq "NULL"} {
    puts "cts: [$inst getName] has no single scan input behind it"
    continue
  }
  lassign [$sink getAvgXY] found x y
  $inst setLocation $x $y
  puts "cts: [$inst getName] moved beside [[$sink getInst] getName]/[[$sink getMTerm] getName]"
}
if {[llength $latch_buffers] > 0} {
  remove_buffers {*}$latch_buffers
}
detailed_placement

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
# The top's flops join the branch of the nearest tap, and its clock gates a
# second branch of that tap, so that the gated flops can be trimmed apart
# from the others. Both branches hang on one top buffer per tap, whose delay
# chain they share. The lockup latches take branches of their own,
# untrimmed. Clocked well ahead of the flops on both sides, a latch opens
# long before the next chain's first flop captures and closes long before
# the previous chain's last flop launches again. The tree builder gives each
# branch its own tree.
set branch_nets {}
foreach k {0 1 2 3} {
  set branch_sinks(flops,$k)   {}
  set branch_sinks(gates,$k)   {}
  set branch_sinks(latches,$k) {}
}
foreach iterm $top_sinks {
  lassign [$iterm getAvgXY] ok x y
  set best 0
  foreach k {1 2 3} {
    if {abs($x / double($units) - $tap_x($k)) < abs($x / double($units) - $tap_x($best))} {
      set best $k
    }
  }
  set master [[[$iterm getInst] getMaster] getName]
  if {[string match ICG* $master]} {
    set kind gates
  } elseif {[string match DLL* $master]} {
    set kind latches
  } else {
    set kind flops
  }
  lappend branch_sinks($kind,$best) $iterm
}
# The latches hang on the arms, one branch each, so that both arms carry the
# same load and the taps stay matched.
foreach side {west east} arm_net [list $west_net $east_net] taps {{0 1} {2 3}} {
  set latches [concat $branch_sinks(latches,[lindex $taps 0]) $branch_sinks(latches,[lindex $taps 1])]
  set x [expr {($tap_x([lindex $taps 0]) + $tap_x([lindex $taps 1])) / 2.0}]
  set net [place_buffer clock_branch_latches_$side $trunk_master $x [expr {$spine_y - 2.0}] $arm_net]
  foreach iterm $latches {
    $iterm connect $net
  }
  lappend branch_nets [$net getName]
  puts "cts: branch latches $side has [llength $latches] sinks"
}
foreach k {0 1 2 3} {
  if {[llength $branch_sinks(flops,$k)] + [llength $branch_sinks(gates,$k)] == 0} {
    continue
  }
  set top_net [place_buffer clock_top_$k $trunk_master $tap_x($k) [expr {$spine_y + 2.0}] \
    [lindex $tap_nets $k]]
  foreach kind {flops gates} offset {4.0 6.0} {
    if {[llength $branch_sinks($kind,$k)] == 0} {
      continue
    }
    set net [place_buffer clock_branch_${kind}_$k $trunk_master $tap_x($k) \
      [expr {$spine_y + $offset}] $top_net]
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

# Latch drivers
# The latches of an arm lie beside the scan inputs that they feed, over half
# the die, and their branch tree reached them at 142 ps of clock slew at TT
# against 60. Each latch therefore gets a driver of its own beside it.
set latch_count 0
foreach side_taps {{0 1} {2 3}} {
  foreach iterm [concat $branch_sinks(latches,[lindex $side_taps 0]) $branch_sinks(latches,[lindex $side_taps 1])] {
    lassign [$iterm getAvgXY] ok x y
    set net [$iterm getNet]
    $iterm disconnect
    $iterm connect [place_buffer clock_latch_$latch_count BUFx4_ASAP7_75t_L \
      [expr {$x / double($units)}] [expr {$y / double($units)}] $net]
    incr latch_count
  }
}
puts "cts: $latch_count latch drivers"
detailed_placement

set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement

# Arrival at a pin, in ps
proc pin_arrival {pin_name {corner slow}} {
  return [sink_mean [list $pin_name] $corner]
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

proc driver_of {iterm} {
  foreach other [[$iterm getNet] getITerms] {
    if {[$other isOutputSignal]} {
      return [$other getInst]
    }
  }
  return NULL
}

# Chain
# A chain of buffers is sized from the measured delay of its first buffer,
# and left for the size of its last buffer to trim.
proc add_chain {iterm target prefix arrival_proc} {
  global delay_master
  set before [$arrival_proc]
  if {$before > $target - 5} {
    return 0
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
  return [expr {$count + 1}]
}

# Size trim
# One BUFx4 step is 20 to 35 ps at the slow corner, too coarse for the
# 10 ps pin window, so the last buffer of every chain takes the size whose
# measured arrival lies nearest its target. A reference at the fast corner
# adds its distance to the cost, which keeps the gate branches with their
# ungated flops at both corners. The sizes are tried on all chains at once.
set trim_masters {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx4f_ASAP7_75t_L
  BUFx5_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx10_ASAP7_75t_L
  BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}

proc trim_sizes {items} {
  global trim_masters
  set db      [ord::get_db]
  set results [dict create]
  foreach master $trim_masters {
    foreach item $items {
      [lindex $item 0] swapMaster [$db findMaster $master]
    }
    estimate_parasitics -placement
    foreach item $items {
      lassign $item inst arrival_proc target reference
      set slow [$arrival_proc slow]
      set fast [$arrival_proc fast]
      set cost [expr {abs($slow - $target)}]
      if {$reference ne ""} {
        set cost [expr {$cost + abs($fast - $reference)}]
      }
      dict lappend results [$inst getName] [list $cost $master $slow $fast]
    }
  }
  foreach item $items {
    set inst [lindex $item 0]
    lassign [lindex [lsort -real -index 0 [dict get $results [$inst getName]]] 0] cost master slow fast
    $inst swapMaster [$db findMaster $master]
    puts [format "cts: %-36s %-20s slow %6.1f ps fast %6.1f ps" [$inst getName] $master $slow $fast]
  }
  estimate_parasitics -placement
}

# Partition pins
# Every pin is trimmed to the latest pin, and no earlier than 240 ps. The
# first reading after the tree builder can be stale, so a second round
# measures again and trims only the pins that are still outside 3 ps.
foreach iterm $partition_pins {
  set inst_name [[$iterm getInst] getName]
  proc arrival_$inst_name {{corner slow}} "pin_arrival [iterm_name $iterm] \$corner"
}
foreach round {1 2} {
  set pin_target $pin_floor
  foreach iterm $partition_pins {
    set inst_name [[$iterm getInst] getName]
    set arrival($inst_name) [arrival_$inst_name]
    puts [format "cts: round %d %-8s pin arrives at %6.1f ps" $round $inst_name $arrival($inst_name)]
    set pin_target [expr {max($pin_target, $arrival($inst_name))}]
  }
  set items {}
  foreach iterm $partition_pins {
    set inst_name [[$iterm getInst] getName]
    if {$round > 1 && abs($arrival($inst_name) - $pin_target) <= 3.0} {
      continue
    }
    add_chain $iterm $pin_target "clock_pin_delay_$inst_name" arrival_$inst_name
    set driver [driver_of $iterm]
    if {[string match clock_pin_delay_* [$driver getName]]} {
      lappend items [list $driver arrival_$inst_name $pin_target ""]
    }
  }
  if {[llength $items]} {
    trim_sizes $items
  }
}
set pin_target 0.0
foreach iterm $partition_pins {
  set pin_target [expr {$pin_target + [arrival_[[$iterm getInst] getName]] / [llength $partition_pins]}]
}
set flop_target [expr {$pin_target + $sink_target}]
puts [format "cts: pin mean %.1f ps, flop target %.1f ps" $pin_target $flop_target]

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
    if {[llength $measured($kind,$k)]} {
      proc arrival_${kind}_$k {{corner slow}} "sink_mean [list $measured($kind,$k)] \$corner"
    }
  }
}

# Shared chains
# At hold the derate counts only the clock path that launch and capture do
# not share. Each tap's top buffer therefore carries the delay that brings
# its later branch to the target, and only the earlier branch has a chain of
# its own, so that the gated and ungated flops of a tap part late.
set items {}
foreach k {0 1 2 3} {
  set buffer [$block findInst clock_top_$k]
  if {$buffer eq "NULL"} {
    continue
  }
  set kinds {}
  foreach kind {flops gates} {
    if {[info commands arrival_${kind}_$k] ne ""} {
      lappend kinds $kind
    }
  }
  proc arrival_top_$k {{corner slow}} "
    tcl::mathfunc::max {*}\[lmap kind [list $kinds] {arrival_\${kind}_$k \$corner}\]
  "
  set count [add_chain [$buffer findITerm A] $flop_target "clock_top_delay_$k" arrival_top_$k]
  puts [format "cts: top %d shares %d delay buffers" $k $count]
  set driver [driver_of [$buffer findITerm A]]
  if {[string match clock_top_delay_* [$driver getName]]} {
    lappend items [list $driver arrival_top_$k $flop_target ""]
  }
}
if {[llength $items]} {
  trim_sizes $items
}

# Branch trims
# The earlier branch of a tap gets a chain, and the size of the chain's last
# buffer or of the branch buffer trims each branch. The ungated branches go
# first, and each gate branch is then held to the ungated branch of its tap
# at the fast corner as well.
foreach kind {flops gates} {
  set items {}
  foreach k {0 1 2 3} {
    set buffer [$block findInst clock_branch_${kind}_$k]
    if {$buffer eq "NULL" || [info commands arrival_${kind}_$k] eq ""} {
      continue
    }
    set count [add_chain [$buffer findITerm A] $flop_target "clock_branch_delay_${kind}_$k" \
      arrival_${kind}_$k]
    puts [format "cts: branch %s %d over %d flops after %d delay buffers" \
      $kind $k [llength $measured($kind,$k)] $count]
    set driver [driver_of [$buffer findITerm A]]
    if {![string match clock_branch_delay_* [$driver getName]]} {
      set driver $buffer
    }
    set reference ""
    if {$kind eq "gates" && [info commands arrival_flops_$k] ne ""} {
      set reference [arrival_flops_$k fast]
    }
    lappend items [list $driver arrival_${kind}_$k $flop_target $reference]
  }
  if {[llength $items]} {
    trim_sizes $items
  }
}
foreach k {0 1 2 3} {
  foreach kind {flops gates} {
    if {[info commands arrival_${kind}_$k] ne ""} {
      puts [format "cts: branch %s %d mean slow %6.1f ps fast %6.1f ps" $kind $k \
        [arrival_${kind}_$k slow] [arrival_${kind}_$k fast]]
    }
  }
}
balance_leaves $flop_target 6
detailed_placement
read_constraints
estimate_parasitics -placement
report_tree "window"
foreach iterm $partition_pins {
  set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  puts [format "cts: %-16s arrival slow %6.1f ps fast %6.1f ps" $name \
    [pin_arrival $name slow] [pin_arrival $name fast]]
}

# Clock wires at double spacing
# Only the trunk and the H-tree, the long nets from the port to the taps,
# take the rule. With it on every clock net, the detailed router's first
# pass over the top had 35,176 markers at 70% after 31 minutes, so the
# branches and leaves keep the default rule. The rule keeps the default
# width, because the deck forbids even multiples of the minimum width
# (M4.W.3, M5.W.3) and bends in wide wires (M5.AUX.3, M7.AUX.3).
create_ndr -name clock_double -spacing {*2}
foreach net [$block getNets] {
  if {[regexp {^clock_(trunk|hub|arm|tap)_} [$net getName]] || [$net getName] eq [$port_net getName]} {
    assign_ndr -ndr clock_double -net [$net getName]
  }
}

# Hold before repair
report_checks -path_delay min -group_path_count 40 -digits 1 -scenes fast \
  > $level_dir/reports/cts_hold_before.txt
report_checks -path_delay min -group_path_count 40 -digits 1 -scenes slow \
  > $level_dir/reports/cts_hold_before_slow.txt

# Repair
repair_design
repair_timing -setup -skip_last_gasp
# Hold repair
# Nearly all of the top's hold buffers stand on scan-shift paths, which on
# the routed top of the third pass needed 0 to 15 ps each, and the repair,
# with every delay cell free, put one HB4 (34 ps, 0.102 um2) on each: 11.2%
# of the top's cell area against 10%. With HB2 alone (18 ps, 0.073 um2) and
# the ECO's margin of 5 ps, one cell serves most of them.
unset_dont_use {HB2xp67_ASAP7_75t_R}
repair_timing -hold -hold_margin 5 -allow_setup_violations
set_dont_use {HB2xp67_ASAP7_75t_R}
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
