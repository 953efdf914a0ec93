# ----------------------------------------------------------------------------
# clock_targets.tcl: clock insertion, skew and cell shares per level
# ----------------------------------------------------------------------------

# ============================================================================
# Limits
# ============================================================================

# The limits fail the run at the slow corner. The figures are printed
# against their budgets and fail nothing.
set limit(insertion)      595.0
set limit(partition_skew)  80.0
set limit(flat_skew)      100.0
set limit(hold_share)      10.0
set limit(slvt_share)      25.0

set budget(window)        {220.0 285.0}
set budget(pin)           240.0
set budget(pin_match)      10.0
set budget(top_offset)     30.0
set budget(fast_spread)    15.0

if {[info exists ::env(CLOCK_LIMITS)] && $::env(CLOCK_LIMITS) ne ""} {
  source $::env(CLOCK_LIMITS)
}

set failures {}

proc fail {message} {
  lappend ::failures $message
  puts "clock-targets: FAIL $message"
}

# A missing input leaves nothing to measure, so the run stops there.
proc stop {message} {
  puts "clock-targets: FAIL $message"
  puts "clock-targets: FAIL, the measurement is incomplete"
  exit 1
}

proc need_file {path} {
  if {![file exists $path]} {
    stop "$path does not exist"
  }
  return $path
}

# ============================================================================
# Inputs
# ============================================================================

set build  $::env(FLAT_BUILD)
set level  [expr {[info exists ::env(CLOCK_LEVEL)] ? $::env(CLOCK_LEVEL) : ""}]
set stage  [expr {[info exists ::env(CLOCK_STAGE)] ? $::env(CLOCK_STAGE) : "final"}]
set flat   [expr {$level eq ""}]
set from_database [expr {$stage ne "final"}]
set partition_cells {bwt_pass bwt_frame}

if {!$flat && $level ni $partition_cells} {
  stop "the standalone mode measures a partition, not $level"
}
if {$flat && $from_database} {
  stop "the flat mode reads the final netlists, not $stage.odb"
}
if {$from_database && [info commands ::ord::get_db] eq ""} {
  stop "a database is read in openroad, not sta"
}

# Every input is looked for before the long reads start.
if {$from_database} {
  set inputs [list $::env(LEVEL_DIR)/$stage.odb]
} elseif {$flat} {
  set inputs {}
  foreach name [concat $partition_cells bwt_top] {
    lappend inputs $build/$name/final.v $build/$name/final.spef $build/$name/final.def
  }
  foreach name $partition_cells {
    lappend inputs $::env(FLAT_SPEF_DIR)/$name.spef
  }
} else {
  set inputs [lmap suffix {v spef def} {file join $::env(LEVEL_DIR) final.$suffix}]
}
foreach input $inputs {
  need_file $input
}

suppress_msg 1212 1140

# Views
# One corner a session: with both loaded, the fast corner took the slow
# library's pin capacitances, and its arrivals read about 10 ps early.
set session_corner $::env(CLOCK_CORNER)
if {$session_corner ni {slow fast}} {
  stop "CLOCK_CORNER is '$session_corner', not slow or fast"
}
set cell_libs [expr {$session_corner eq "slow" ? $::env(LIB_FILES) : $::env(FAST_LIB_FILES)}]
foreach lib [concat $cell_libs $::env(SRAM_LIB_FILES)] {
  read_liberty [need_file $lib]
}

# Design
set sources {}
if {$from_database} {
  set level_dir $::env(LEVEL_DIR)
  read_db $level_dir/$stage.odb
  lappend sources $level_dir/$stage.odb
} elseif {$flat} {
  foreach name [concat $partition_cells bwt_top] {
    read_verilog $build/$name/final.v
  }
  link_design bwt_top
} else {
  set level_dir $::env(LEVEL_DIR)
  read_verilog $level_dir/final.v
  link_design $level
}

# Partition instances
# In the flat mode every hierarchical cell of the top is a partition. The
# standalone mode treats the level itself as its one partition.
set partitions {}
if {$flat} {
  foreach cell [get_cells *] {
    if {[get_property $cell is_hierarchical]} {
      set ref [get_property $cell ref_name]
      if {$ref ni $partition_cells} {
        stop "[get_full_name $cell] is a $ref, which is no partition"
      }
      dict set partitions [get_full_name $cell] $ref
    }
  }
  if {![dict size $partitions]} {
    stop "the top holds no partition instance"
  }
} else {
  dict set partitions $level $level
}

# Parasitics
# The top's own SPEF goes first. A partition's SPEF then joins each net
# that leaves through a partition pin to the top's network of that net, and
# a top SPEF read later would replace those joined networks. The partitions'
# SPEFs are read as scripts/flat_spef.py writes them, with the coupling
# capacitors grounded, since the read with -path drops those at the ports.
if {$flat} {
  read_spef $build/bwt_top/final.spef
  lappend sources $build/bwt_top/final.v $build/bwt_top/final.spef
  dict for {instance ref} $partitions {
    read_spef -path $instance $::env(FLAT_SPEF_DIR)/$ref.spef
  }
  foreach ref $partition_cells {
    lappend sources $build/$ref/final.v $::env(FLAT_SPEF_DIR)/$ref.spef
  }
} elseif {!$from_database} {
  read_spef $level_dir/final.spef
  lappend sources $level_dir/final.v $level_dir/final.spef
}

# Every driver with loads must have parasitics. The tree's dummy loads and
# unused SRAM outputs drive nothing and are left out.
proc has_loads {pin} {
  set iterator [$pin connected_pin_iterator]
  set found 0
  while {[$iterator has_next]} {
    set other [$iterator next]
    if {![get_property $other is_hierarchical] && [get_property $other direction] eq "input"} {
      set found 1
    }
  }
  $iterator finish
  return $found
}

if {!$from_database} {
  set annotation_file $::env(CLOCK_DIR)/clock_annotation_[expr {$flat ? "flat" : $level}].txt
  report_parasitic_annotation -report_unannotated > $annotation_file
  set channel [open $annotation_file]
  set count ""
  set unannotated 0
  while {[gets $channel line] >= 0} {
    if {[regexp {^Found (\d+) unannotated drivers\.$} $line -> count]} {
    } elseif {[regexp {^Found \d+ partially unannotated drivers\.$} $line]} {
      break
    } elseif {[regexp {^ (\S+)$} $line -> name] && $count ne ""} {
      set pin [get_pins -quiet $name]
      if {$pin eq ""} {
        incr unannotated [llength [get_ports -quiet $name]]
      } else {
        incr unannotated [has_loads $pin]
      }
    } else {
      stop "$annotation_file: cannot read '$line'"
    }
  }
  close $channel
  if {$count eq ""} {
    stop "$annotation_file holds no annotation count"
  }
  if {$unannotated} {
    stop "$unannotated drivers with loads have no parasitics, listed in $annotation_file"
  }
}

# Constraints
# Functional mode, with the trees propagated
set ::clock_tree_built 1
set sdc constraints/[expr {$flat ? "bwt_top" : $level}].func.sdc
read_sdc [need_file $sdc]
if {$from_database} {
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}

puts "clock-targets: [expr {$flat ? "flat" : "standalone $level"}], corner $session_corner, $sdc"
foreach source $sources {
  puts "clock-targets: read $source"
}

# ============================================================================
# Clock sinks
# ============================================================================

# Midway between the early and late arrival of a rise, in ps at each corner
proc clock_arrival {pin} {
  set found [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  if {![dict exists $found core_clk]} {
    return {}
  }
  set times {}
  dict for {corner seconds} [dict get $found core_clk] {
    dict set times $::session_corner [expr {$seconds * 1e12}]
  }
  return $times
}

proc partition_of {name} {
  set head [lindex [split $name /] 0]
  if {$::flat} {
    return [expr {[dict exists $::partitions $head] && $head ne $name ? $head : "top"}]
  }
  return $::level
}

sta::worst_slack_cmd max

# Every register must have a clock.
set registers [llength [all_registers -edge_triggered -clock_pins]]
set clocked 0
foreach clock [all_clocks] {
  incr clocked [llength [all_registers -clock $clock -edge_triggered -clock_pins]]
}
if {$clocked < $registers} {
  fail "[expr {$registers - $clocked}] registers have no clock"
}

# Flops, and the SRAM clock pins by name. Clock gates and lockup latches
# are no sinks of the tree.
set sink_pins {}
foreach pin [all_registers -clock core_clk -edge_triggered -clock_pins] {
  set ref [get_property [$pin instance] ref_name]
  if {![string match ICG* $ref] && ![string match fake* $ref]} {
    dict set sink_pins [get_full_name $pin] [list flop $pin]
  }
}
foreach cell [get_cells -hierarchical *] {
  if {![string match fake* [get_property $cell ref_name]]} {
    continue
  }
  foreach pin [get_pins -of_objects $cell] {
    if {[get_property $pin name] in {clk wclk rclk}} {
      dict set sink_pins [get_full_name $pin] [list sram $pin]
    }
  }
}

# Arrivals in ps under group,kind,corner, where the group is the partition
# instance or top and the kind flop or sram
set arrivals {}
set unclocked {}
dict for {name entry} $sink_pins {
  lassign $entry kind pin
  set times [clock_arrival $pin]
  if {![dict exists $times $session_corner]} {
    lappend unclocked $name
    continue
  }
  set group [partition_of $name]
  foreach corner $session_corner {
    dict lappend arrivals $group,$kind,$corner [dict get $times $corner]
  }
}
if {[llength $unclocked]} {
  fail "[llength $unclocked] clock pins have no core_clk arrival, first [lindex $unclocked 0]"
}
if {![dict size $arrivals]} {
  stop "no clock sink found"
}

proc values {groups kinds corner} {
  set found {}
  foreach group $groups {
    foreach kind $kinds {
      if {[dict exists $::arrivals $group,$kind,$corner]} {
        lappend found {*}[dict get $::arrivals $group,$kind,$corner]
      }
    }
  }
  return $found
}

proc dict_value {dictionary key default} {
  return [expr {[dict exists $dictionary $key] ? [dict get $dictionary $key] : $default}]
}

proc mean {list} {
  return [expr {[tcl::mathop::+ {*}$list] / double([llength $list])}]
}

proc spread {list} {
  return [expr {[tcl::mathfunc::max {*}$list] - [tcl::mathfunc::min {*}$list]}]
}

# Partition pin arrival
# A hierarchical pin has no timing of its own, so the pin is timed at the
# clock inputs behind it, which lie within a micron of the pin.
set pin_arrival {}
dict for {instance ref} $partitions {
  if {!$flat} {
    dict set pin_arrival $instance slow $budget(pin)
    dict set pin_arrival $instance fast $budget(pin)
    continue
  }
  set inputs {}
  set iterator [[get_pins $instance/core_clk] connected_pin_iterator]
  while {[$iterator has_next]} {
    set pin [$iterator next]
    if {![get_property $pin is_hierarchical] && [get_property $pin direction] eq "input"
        && [string match $instance/* [get_full_name $pin]]} {
      lappend inputs $pin
    }
  }
  $iterator finish
  if {![llength $inputs]} {
    stop "nothing behind the clock pin of $instance"
  }
  foreach corner $session_corner {
    set times {}
    foreach pin $inputs {
      set time [clock_arrival $pin]
      if {![dict exists $time $corner]} {
        stop "no clock arrival at [get_full_name $pin]"
      }
      lappend times [dict get $time $corner]
    }
    dict set pin_arrival $instance $corner [mean $times]
  }
}

# ============================================================================
# Clock figures
# ============================================================================

puts ""
puts "Clock arrival from the core_clk port in ps, midway between early and late. A"
puts "standalone partition's pin arrival is its source latency. The window applies"
puts "at the slow corner."
puts ""
set row "%-9s %-6s %-6s %6s %8s %8s %8s %7s %7s %8s %8s %8s %8s"
puts [format $row group corner sinks count min mean max skew pin "to sink" "to sink" "to sink" outside]
puts [format $row "" "" "" "" "" "" "" "" "" min mean max window]
lassign $budget(window) window_low window_high
set groups [concat [dict keys $partitions] [expr {$flat ? "top" : ""}]]
foreach corner $session_corner {
  foreach group $groups {
    if {![llength [values $group {flop sram} $corner]]} {
      stop "no clock sink in $group"
    }
    foreach {label kinds} {flops flop SRAMs sram all {flop sram}} {
      set times [values $group $kinds $corner]
      if {![llength $times]} {
        continue
      }
      set line [list $group $corner $label [llength $times]]
      foreach value [list [tcl::mathfunc::min {*}$times] [mean $times] [tcl::mathfunc::max {*}$times] [spread $times]] {
        lappend line [format %.1f $value]
      }
      if {$group eq "top"} {
        lappend line "" "" "" "" ""
      } else {
        set pin [dict get $pin_arrival $group $corner]
        lappend line [format %.1f $pin]
        foreach value [list [tcl::mathfunc::min {*}$times] [mean $times] [tcl::mathfunc::max {*}$times]] {
          lappend line [format %.1f [expr {$value - $pin}]]
        }
        set outside 0
        foreach time $times {
          if {$time - $pin < $window_low || $time - $pin > $window_high} {
            incr outside
          }
        }
        lappend line [expr {$corner eq "slow" ? $outside : "-"}]
      }
      puts [format $row {*}$line]
    }
  }
}

# ============================================================================
# Clock checks
# ============================================================================

set check_rows {}

proc check {name corner value key} {
  set value [format %.1f $value]
  set result [expr {$value <= $::limit($key) ? "pass" : "FAIL"}]
  lappend ::check_rows [list $name $corner $value "at most $::limit($key)" $result]
  if {$result eq "FAIL"} {
    fail "$name is $value, limit $::limit($key)"
  }
}

proc figure {name corner value target} {
  lappend ::check_rows [list $name $corner [format %.1f $value] $target figure]
}

# Limits at the slow corner, and the same figures at the fast corner
foreach corner $session_corner {
  set every [values $groups {flop sram} $corner]
  set latest [tcl::mathfunc::max {*}$every]
  if {$corner eq "slow"} {
    check "insertion, latest sink" $corner $latest insertion
  } else {
    figure "insertion, latest sink" $corner $latest -
  }
  dict for {instance ref} $partitions {
    set inside [values $instance {flop sram} $corner]
    set srams [values $instance sram $corner]
    if {![llength $srams]} {
      stop "no SRAM clock pin in $instance"
    }
    if {$corner eq "slow"} {
      check "skew in $instance" $corner [spread $inside] partition_skew
    } else {
      figure "skew in $instance" $corner [spread $inside] -
    }
    set pin [dict get $pin_arrival $instance $corner]
    figure "pin-to-sink mean, $instance" $corner [expr {[mean $inside] - $pin}] "$window_low to $window_high"
    figure "SRAM mean minus flop mean, $instance" $corner \
      [expr {[mean $srams] - [mean [values $instance flop $corner]]}] -
  }
  if {!$flat} {
    continue
  }
  if {$corner eq "slow"} {
    check "skew across the hierarchy" $corner [spread $every] flat_skew
  } else {
    figure "skew across the hierarchy" $corner [spread $every] -
  }
  set pins [lmap instance [dict keys $partitions] {dict get $pin_arrival $instance $corner}]
  set pin_target "$budget(pin) +- $budget(pin_match)"
  figure "partition pin arrival, earliest" $corner [tcl::mathfunc::min {*}$pins] $pin_target
  figure "partition pin arrival, latest" $corner [tcl::mathfunc::max {*}$pins] $pin_target
  figure "partition pin arrival, spread" $corner [spread $pins] "at most $budget(pin_match)"
  set top_flops [values top flop $corner]
  if {![llength $top_flops]} {
    stop "the top has no flop on core_clk"
  }
  set inside [values [dict keys $partitions] {flop sram} $corner]
  figure "top flop mean minus partition sink mean" $corner \
    [expr {[mean $top_flops] - [mean $inside]}] "+- $budget(top_offset)"
  set means [lmap instance [dict keys $partitions] {mean [values $instance {flop sram} $corner]}]
  figure "partition sink means, spread" $corner [spread $means] \
    [expr {$corner eq "fast" ? "at most $budget(fast_spread)" : "-"}]
}

# ============================================================================
# Cell shares and utilization
# ============================================================================

# Core and outline areas in um2. The core is the outline less the margins
# that the rows leave at each side, line by line, so an L-shaped top gets an
# L-shaped core. Rows cut under macros do not shrink it.
proc def_areas {def_file} {
  set channel [open $def_file]
  set units 0
  set corners {}
  set rows {}
  while {[gets $channel line] >= 0} {
    if {[regexp {^\s*UNITS DISTANCE MICRONS (\d+)} $line -> units]} {
    } elseif {[regexp {^\s*DIEAREA (.*);} $line -> points]} {
      set corners [regexp -all -inline -- {-?\d+} $points]
      if {[llength $corners] == 4} {
        lassign $corners x0 y0 x1 y1
        set corners [list $x0 $y0 $x1 $y0 $x1 $y1 $x0 $y1]
      }
    } elseif {[regexp {^\s*ROW \S+ \S+ (-?\d+) (-?\d+) \S+ DO (\d+) BY 1 STEP (\d+) 0} $line -> x y sites step]} {
      lappend rows [list $x $y [expr {$x + $sites * $step}]]
    } elseif {[regexp {^\s*COMPONENTS} $line]} {
      break
    }
  }
  close $channel
  if {!$units || [llength $corners] < 8 || [llength $rows] < 2} {
    stop "$def_file gives no units, outline or rows"
  }

  # Outline
  set count [expr {[llength $corners] / 2}]
  set twice 0.0
  set edges {}
  for {set i 0} {$i < $count} {incr i} {
    lassign [lrange $corners [expr {2 * $i}] [expr {2 * $i + 1}]] xa ya
    set j [expr {($i + 1) % $count}]
    lassign [lrange $corners [expr {2 * $j}] [expr {2 * $j + 1}]] xb yb
    set twice [expr {$twice + double($xa) * $yb - double($xb) * $ya}]
    if {$xa == $xb} {
      lappend edges [list $xa [expr {min($ya, $yb)}] [expr {max($ya, $yb)}]]
    }
  }
  set die [expr {abs($twice) / 2.0}]

  # Core lines
  set lines [lsort -integer -unique [lmap row $rows {lindex $row 1}]]
  set pitch [expr {[lindex $lines 1] - [lindex $lines 0]}]
  set xs [concat [lmap row $rows {lindex $row 0}] [lmap row $rows {lindex $row 2}]]
  set die_xs [lmap edge $edges {lindex $edge 0}]
  set left [expr {[tcl::mathfunc::min {*}$xs] - [tcl::mathfunc::min {*}$die_xs]}]
  set right [expr {[tcl::mathfunc::max {*}$die_xs] - [tcl::mathfunc::max {*}$xs]}]
  set core 0.0
  for {set y [lindex $lines 0]} {$y <= [lindex $lines end]} {incr y $pitch} {
    set middle [expr {$y + $pitch / 2.0}]
    set crossings {}
    foreach edge $edges {
      lassign $edge x low high
      if {$low < $middle && $middle < $high} {
        lappend crossings $x
      }
    }
    foreach {start end} [lsort -integer $crossings] {
      set core [expr {$core + double($end - $start - $left - $right) * $pitch}]
    }
  }
  return [list [expr {$core / $units / $units}] [expr {$die / $units / $units}]]
}

proc database_core_area {} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  return [expr {double([$core dx]) * [$core dy] / $units / $units}]
}

# SRAM outlines
# The SRAM Liberty views give a smaller area than their LEF outlines, so the
# macros take the LEF size, as the flow's summaries do.
set ref_area {}
foreach lef $::env(SRAM_LEF_FILES) {
  set channel [open [need_file $lef]]
  while {[gets $channel line] >= 0} {
    if {[regexp {^\s*MACRO (\S+)} $line -> master]} {
    } elseif {[regexp {^\s*SIZE ([\d.]+) BY ([\d.]+)} $line -> width height]} {
      dict set ref_area $master [expr {$width * $height}]
    }
  }
  close $channel
}

# Areas of the leaf cells of each group. A standard cell takes its Liberty
# area, which equals its LEF outline in this kit. The final netlists hold no
# taps or fillers, and a database's are left out to match.
set areas {}
foreach cell [get_cells -hierarchical *] {
  if {[get_property $cell is_hierarchical]} {
    continue
  }
  set ref [get_property $cell ref_name]
  if {[string match TAPCELL* $ref] || [string match FILLER* $ref]} {
    continue
  }
  if {![dict exists $ref_area $ref]} {
    set lib_cell [lindex [get_lib_cells -quiet -of_objects $cell] 0]
    if {$lib_cell in {"" NULL}} {
      stop "[get_full_name $cell] ($ref) has no Liberty view"
    }
    dict set ref_area $ref [get_property $lib_cell area]
  }
  set area [dict get $ref_area $ref]
  set name [get_full_name $cell]
  set group [partition_of $name]
  if {[string match fake* $ref]} {
    dict incr areas $group,sram_count
    dict set areas $group,sram_area [expr {[dict_value $areas $group,sram_area 0.0] + $area}]
    continue
  }
  dict incr areas $group,cells
  dict set areas $group,cell_area [expr {[dict_value $areas $group,cell_area 0.0] + $area}]
  set leaf [lindex [split $name /] end]
  if {[string match hold* $leaf] || [string match budget_hold* $leaf]} {
    dict set areas $group,hold_area [expr {[dict_value $areas $group,hold_area 0.0] + $area}]
  }
  if {[string match *_ASAP7_75t_SL $ref]} {
    dict incr areas $group,slvt
  }
}

# Core and outline areas of each group
set outline {}
foreach ref $partition_cells {
  if {$flat} {
    dict set outline $ref [def_areas $build/$ref/final.def]
  }
}
foreach group $groups {
  if {$from_database} {
    dict set areas $group,core [database_core_area]
  } elseif {$flat && $group eq "top"} {
    dict set areas $group,core [lindex [def_areas $build/bwt_top/final.def] 0]
  } elseif {$flat} {
    dict set areas $group,core [lindex [dict get $outline [dict get $partitions $group]] 0]
  } else {
    dict set areas $group,core [lindex [def_areas $level_dir/final.def] 0]
  }
}

# The top's utilization counts each partition by its outline, as a macro.
set block_area 0.0
if {$flat} {
  dict for {instance ref} $partitions {
    set block_area [expr {$block_area + [lindex [dict get $outline $ref] 1]}]
  }
}

puts ""
puts "Cells of each group, areas in um2. Hold buffers are the cells that repair_timing"
puts "named hold* and the ECO's budget cells (budget_hold*), and the SLVT share counts cells."
puts ""
set row "%-9s %7s %10s %9s %7s %7s %6s %10s %10s %7s"
puts [format $row group cells "cell area" "hold area" "hold %" "SLVT %" srams "macro area" "core area" "util %"]
foreach group $groups {
  set cells [dict_value $areas $group,cells 0]
  if {!$cells} {
    stop "no cells in $group"
  }
  set cell_area [dict get $areas $group,cell_area]
  set hold_area [dict_value $areas $group,hold_area 0.0]
  set macro_area [dict_value $areas $group,sram_area 0.0]
  if {$group eq "top"} {
    set macro_area [expr {$macro_area + $block_area}]
  }
  set core [dict get $areas $group,core]
  set hold_share [expr {100.0 * $hold_area / $cell_area}]
  set slvt_share [expr {100.0 * [dict_value $areas $group,slvt 0] / $cells}]
  set utilization [expr {100.0 * ($cell_area + $macro_area) / $core}]
  puts [format $row $group $cells [format %.1f $cell_area] [format %.1f $hold_area] \
    [format %.1f $hold_share] [format %.1f $slvt_share] [dict_value $areas $group,sram_count 0] \
    [format %.1f $macro_area] [format %.1f $core] [format %.1f $utilization]]
  set hold_rows($group) $hold_share
  set slvt_rows($group) $slvt_share
  set utilization_rows($group) $utilization
}

# The hold share must stay below its limit, the SLVT share at or below.
foreach group $groups {
  set value [format %.1f $hold_rows($group)]
  set result [expr {$value < $limit(hold_share) ? "pass" : "FAIL"}]
  lappend check_rows [list "hold buffer share, $group" - $value "below $limit(hold_share)" $result]
  if {$result eq "FAIL"} {
    fail "hold buffers are $value % of the cell area of $group, limit below $limit(hold_share)"
  }
  check "SLVT share, $group" - $slvt_rows($group) slvt_share
  figure "utilization, $group" - $utilization_rows($group) -
}

# ============================================================================
# Result
# ============================================================================

puts ""
set row "%-44s %-6s %8s %-16s %s"
puts [format $row check corner value limit result]
foreach check_row $check_rows {
  puts [format $row {*}$check_row]
}
puts ""
if {[llength $failures]} {
  puts "clock-targets: FAIL, [llength $failures] of the limits missed"
  exit 1
}
puts "clock-targets: PASS"
