# ----------------------------------------------------------------------------
# clock_hold_session.tcl: flat clock and hold figures, one session
# ----------------------------------------------------------------------------

set build $::env(FLAT_BUILD)
set partition_cells {bwt_pass bwt_frame}
set levels [concat $partition_cells bwt_top]

proc stop {message} {
  puts "clock-hold-report: FAIL $message"
  puts "clock-hold-report: FAIL, a figure cannot be measured"
  exit 1
}

proc need_file {path} {
  if {![file exists $path]} {
    stop "$path does not exist"
  }
  return $path
}

# Size and date of every database that a session reads, so that the report
# only joins sessions of the same databases
proc input_stamps {} {
  set stamps {}
  foreach name $::levels {
    foreach suffix {v spef} {
      set path [need_file $::build/$name/final.$suffix]
      lappend stamps [list $path [file size $path] [file mtime $path]]
    }
  }
  return $stamps
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# ============================================================================
# Session inputs
# ============================================================================

set corner $::env(FLAT_CORNER)
set coupling $::env(FLAT_COUPLING)
set data_file $::env(CLOCK_HOLD_DATA)
if {$corner ni {slow fast} || $coupling ni {grounded early}} {
  stop "corner $corner and coupling $coupling: the corners are slow and fast, the couplings grounded and early"
}
set stamps [input_stamps]
foreach name $partition_cells {
  need_file $::env(FLAT_SPEF_DIR)/$name.spef
}
file delete $data_file

suppress_msg 1212 1140

# One corner a session. With two corners in one session the fast corner
# took the slow views' pin capacitances and read the clock 10 ps early.
set cell_libs [expr {$corner eq "slow" ? $::env(LIB_FILES) : $::env(FAST_LIB_FILES)}]
foreach lib [concat $cell_libs $::env(SRAM_LIB_FILES)] {
  read_liberty [need_file $lib]
}

foreach name $levels {
  read_verilog $build/$name/final.v
}
if {![link_design bwt_top]} {
  stop "bwt_top does not link"
}

set partitions {}
foreach cell [get_cells *] {
  if {[get_property $cell is_hierarchical]} {
    set ref [get_property $cell ref_name]
    if {$ref ni $partition_cells} {
      stop "[get_full_name $cell] is a $ref, which is no partition"
    }
    dict set partitions [get_full_name $cell] $ref
  }
}
if {[dict size $partitions] != 5} {
  stop "the top holds [dict size $partitions] partition instances, not 5"
}

# Parasitics
# The top's SPEF goes first and each partition's copy joins it through
# the partition pins, as in flat_timing.tcl. The early bound leaves every
# coupling capacitor out at both levels.
if {$coupling eq "early"} {
  read_spef -coupling_reduction_factor 0 $build/bwt_top/final.spef
} else {
  read_spef $build/bwt_top/final.spef
}
dict for {instance ref} $partitions {
  read_spef -path $instance $::env(FLAT_SPEF_DIR)/$ref.spef
}

# Connected pins of a pin's net, across the hierarchy
proc connected {pin} {
  set found {}
  set iterator [$pin connected_pin_iterator]
  while {[$iterator has_next]} {
    lappend found [$iterator next]
  }
  $iterator finish
  return $found
}

proc has_loads {pin} {
  foreach other [connected $pin] {
    if {![get_property $other is_hierarchical] && [get_property $other direction] eq "input"} {
      return 1
    }
  }
  return 0
}

# A driver without parasitics counts only when its net has loads, because
# the tree's dummy loads and unused SRAM outputs drive nothing.
set annotation_file [file rootname $data_file]_annotation.txt
report_parasitic_annotation -report_unannotated > $annotation_file
set channel [open $annotation_file]
set count ""
set unannotated {}
while {[gets $channel line] >= 0} {
  if {[regexp {^Found (\d+) unannotated drivers\.$} $line -> count]} {
  } elseif {[regexp {^Found \d+ partially unannotated drivers\.$} $line]} {
    break
  } elseif {[regexp {^ (\S+)$} $line -> name] && $count ne ""} {
    set pin [get_pins -quiet $name]
    if {$pin eq "" || [has_loads $pin]} {
      lappend unannotated $name
    }
  } else {
    stop "$annotation_file: cannot read '$line'"
  }
}
close $channel
if {$count eq ""} {
  stop "$annotation_file holds no annotation count"
}
if {[llength $unannotated]} {
  stop "[llength $unannotated] drivers with loads have no parasitics, first [lindex $unannotated 0]"
}

set ::clock_tree_built 1
read_sdc [need_file constraints/bwt_top.func.sdc]
sta::worst_slack_cmd max

# ============================================================================
# Clock sinks
# ============================================================================

# Midway between the early and late arrival of a rise, in ps
proc arrival {pin} {
  set found [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
  if {![dict exists $found core_clk]} {
    stop "[get_full_name $pin] has no core_clk arrival"
  }
  return [expr {[lindex [dict values [dict get $found core_clk]] 0] * 1e12}]
}

proc group_of {name} {
  set head [lindex [split $name /] 0]
  return [expr {[dict exists $::partitions $head] && $head ne $name ? $head : "top"}]
}

proc is_sram {pin} {
  return [string match fake* [get_property [$pin instance] ref_name]]
}

# Flops on core_clk, and the SRAM clock pins by name. Clock gates and
# lockup latches are no sinks of the tree.
set sinks {}
foreach pin [all_registers -clock core_clk -edge_triggered -clock_pins] {
  set ref [get_property [$pin instance] ref_name]
  if {![string match ICG* $ref] && ![string match fake* $ref]} {
    dict set sinks [get_full_name $pin] [list flop $pin]
  }
}
foreach cell [get_cells -hierarchical *] {
  if {![string match fake* [get_property $cell ref_name]]} {
    continue
  }
  foreach pin [get_pins -of_objects $cell] {
    if {[get_property $pin name] in {clk wclk rclk}} {
      dict set sinks [get_full_name $pin] [list sram $pin]
    }
  }
}

# Arrivals under group,kind
set arrivals {}
dict for {name entry} $sinks {
  lassign $entry kind pin
  dict lappend arrivals [group_of $name],$kind [arrival $pin]
}

set registers [llength [all_registers -edge_triggered -clock_pins]]
set clocked 0
foreach clock [all_clocks] {
  incr clocked [llength [all_registers -clock $clock -edge_triggered -clock_pins]]
}
if {$clocked < $registers} {
  stop "[expr {$registers - $clocked}] registers have no clock"
}
foreach group [concat [dict keys $partitions] top] {
  foreach kind [expr {$group eq "top" ? "flop" : "flop sram"}] {
    if {![dict exists $arrivals $group,$kind]} {
      stop "no $kind clock sink in $group"
    }
  }
}

set figures {}
proc figure {key value} {
  dict set ::figures $key $value
}

# Sink summaries: count, min, mean, max
foreach key [dict keys $arrivals] {
  set values [dict get $arrivals $key]
  figure sinks,$key [list [llength $values] [tcl::mathfunc::min {*}$values] [mean $values] \
    [tcl::mathfunc::max {*}$values]]
}

# Extremes of a set of groups, with the kind of sink that sets each
proc extremes {groups} {
  set low {}
  set high {}
  foreach group $groups {
    foreach kind {flop sram} {
      if {![dict exists $::arrivals $group,$kind]} {
        continue
      }
      set values [dict get $::arrivals $group,$kind]
      set value [tcl::mathfunc::min {*}$values]
      if {$low eq "" || $value < [lindex $low 0]} {
        set low [list $value $kind]
      }
      set value [tcl::mathfunc::max {*}$values]
      if {$high eq "" || $value > [lindex $high 0]} {
        set high [list $value $kind]
      }
    }
  }
  return [list $low $high]
}

set groups [concat [dict keys $partitions] top]
foreach group $groups {
  figure extremes,$group [extremes $group]
}
figure extremes,hierarchy [extremes $groups]

# ============================================================================
# Top tree
# ============================================================================

# The stages from the clock port to each partition pin, traced back from the
# pin through single-input cells. A partition pin has no timing of its own,
# so its arrival is the mean at the clock inputs behind it, which lie within
# a micron of the pin.
proc leaf_pins {pins direction inside} {
  set found {}
  foreach pin $pins {
    if {[get_property $pin is_hierarchical] || [get_property $pin is_port]
        || [get_property $pin direction] ne $direction} {
      continue
    }
    if {$inside eq "" || [string match $inside/* [get_full_name $pin]]} {
      lappend found $pin
    }
  }
  return $found
}

set clock_inputs {}
dict for {instance ref} $partitions {
  set clock_pin [get_pins $instance/core_clk]
  set behind [leaf_pins [connected $clock_pin] input $instance]
  if {![llength $behind]} {
    stop "nothing behind the clock pin of $instance"
  }
  figure pin,$instance [mean [lmap pin $behind {arrival $pin}]]
  dict set clock_inputs $instance $behind

  set stages {}
  set pin $clock_pin
  while {1} {
    set drivers {}
    foreach other [connected $pin] {
      if {[get_property $other is_port]} {
        lappend drivers $other
      } elseif {![get_property $other is_hierarchical] && [get_property $other direction] eq "output"
                && ![string match $instance/* [get_full_name $other]]} {
        lappend drivers $other
      }
    }
    if {[llength $drivers] != 1} {
      stop "the clock net ahead of [get_full_name $pin] has [llength $drivers] drivers"
    }
    set driver [lindex $drivers 0]
    if {[get_property $driver is_port]} {
      break
    }
    set cell [$driver instance]
    set inputs [leaf_pins [get_pins -of_objects $cell] input ""]
    if {[llength $inputs] != 1} {
      stop "[get_full_name $cell] on the top's clock path has [llength $inputs] inputs"
    }
    set stages [linsert $stages 0 [list [get_full_name $cell] [get_property $cell ref_name] [arrival $driver]]]
    set pin [lindex $inputs 0]
    if {[llength $stages] > 40} {
      stop "the clock path to $instance has no port within 40 stages"
    }
  }
  figure stages,$instance $stages
}

# ============================================================================
# Partition trees
# ============================================================================

# From each partition pin through buffers, inverters and clock gates to the
# sinks. The level of a sink counts the cells that its clock passes.
dict for {instance ref} $partitions {
  set queue [lmap pin [dict get $clock_inputs $instance] {list $pin 0}]
  set buffers {}
  set gates {}
  set others {}
  set levels_found {}
  while {[llength $queue]} {
    lassign [lindex $queue 0] pin level
    set queue [lrange $queue 1 end]
    set name [get_full_name $pin]
    if {[dict exists $sinks $name]} {
      dict lappend levels_found [lindex [dict get $sinks $name] 0] $level
      continue
    }
    set cell [$pin instance]
    if {[get_property $cell is_buffer] || [get_property $cell is_inverter]} {
      dict set buffers [get_full_name $cell] 1
    } elseif {[get_property $cell is_clock_gate] && [get_property $pin is_clock]} {
      dict set gates [get_full_name $cell] 1
    } else {
      dict set others $name 1
      continue
    }
    foreach output [leaf_pins [get_pins -of_objects $cell] output ""] {
      foreach load [leaf_pins [connected $output] input ""] {
        lappend queue [list $load [expr {$level + 1}]]
      }
    }
  }
  foreach kind {flop sram} {
    set expected [lindex [dict get $figures sinks,$instance,$kind] 0]
    set reached [expr {[dict exists $levels_found $kind] ? [llength [dict get $levels_found $kind]] : 0}]
    if {$reached != $expected} {
      stop "$reached of the $expected $kind clock pins of $instance are reached from its clock pin"
    }
    set found [dict get $levels_found $kind]
    figure levels,$instance,$kind [list [tcl::mathfunc::min {*}$found] [tcl::mathfunc::max {*}$found]]
  }
  figure tree,$instance [list [dict size $buffers] [dict size $gates] [dict size $others]]
}

# ============================================================================
# Links
# ============================================================================

# Each link runs from the source's dn_* pins to a station at the top and
# from the station to the destination's up_* pins. A hop is traced by its
# hold paths, one to each capturing flop.
set chain {u_frame u_pass0 u_pass1 u_pass2 u_pass3 u_frame}
set link_kinds {block blk order ord}

proc clock_pin_of {cell} {
  foreach pin [get_pins -of_objects $cell] {
    if {[get_property $pin is_register_clock]} {
      return $pin
    }
  }
  stop "[get_full_name $cell] has no register clock pin"
}

# A pin held by a tie cell or with no load across the boundary carries no
# link bit.
proc link_pin_state {pin instance} {
  set inside {}
  set outside {}
  foreach other [connected $pin] {
    if {[string match $instance/* [get_full_name $other]]} {
      lappend inside $other
    } else {
      lappend outside $other
    }
  }
  set input [expr {[get_property $pin direction] eq "input"}]
  foreach driver [leaf_pins [expr {$input ? $outside : $inside}] output ""] {
    if {[string match TIE* [get_property [$driver instance] ref_name]]} {
      return tied
    }
  }
  if {![llength [leaf_pins [expr {$input ? $inside : $outside}] input ""]]} {
    return unused
  }
  return live
}

foreach source [lrange $chain 0 end-1] destination [lrange $chain 1 end] {
  foreach {kind prefix} $link_kinds {
    set stations {}
    foreach hop {1 2} instance [list $source $destination] side {dn up} {
      set pins [get_pins $instance/${side}_${prefix}_*]
      if {![llength $pins]} {
        stop "$instance has no ${side}_${prefix}_* pins"
      }

      # The leaf that drives each live pin from the launching side
      set driven {}
      set constant {}
      foreach pin $pins {
        set state [link_pin_state $pin $instance]
        if {$state ne "live"} {
          lappend constant [get_property $pin name]
          continue
        }
        foreach other [connected $pin] {
          set name [get_full_name $other]
          set inside [string match $instance/* $name]
          if {![get_property $other is_hierarchical] && ![get_property $other is_port]
              && [get_property $other direction] eq "output" && $inside == ($side eq "dn")} {
            dict lappend driven $name [get_property $pin name]
          }
        }
      }

      set path_ends [find_timing_paths -through $pins -path_delay min -group_path_count 100000 \
        -endpoint_path_count 1 -unique_paths_to_endpoint]
      set covered {}
      set differences {}
      set launches {}
      set captures {}
      foreach path_end $path_ends {
        foreach point [get_property $path_end points] {
          set name [get_full_name [$point pin]]
          if {[dict exists $driven $name]} {
            foreach port_name [dict get $driven $name] {
              dict set covered $port_name 1
            }
          }
        }
        set launch_pin [clock_pin_of [[get_property $path_end startpoint] instance]]
        set capture_pin [get_property $path_end endpoint_clock_pin]
        if {$hop == 1} {
          dict set stations [get_full_name [$capture_pin instance]] 1
        } elseif {![dict exists $stations [get_full_name [$launch_pin instance]]]} {
          stop "[get_full_name [$launch_pin instance]] launches into $destination/up_${prefix}_* but is no station behind $source/dn_${prefix}_*"
        }
        set launch [arrival $launch_pin]
        set capture [arrival $capture_pin]
        lappend launches $launch
        lappend captures $capture
        lappend differences [expr {$capture - $launch}]
      }
      foreach names [dict values $driven] {
        foreach name $names {
          if {![dict exists $covered $name]} {
            stop "$instance/$name carries no timed path of the $kind link"
          }
        }
      }
      if {![llength $differences]} {
        stop "no path crosses $instance/${side}_${prefix}_*"
      }
      figure link,$source,$kind,$hop [list [llength [dict keys $covered]] [llength $path_ends] \
        [mean $launches] [mean $captures] [mean $differences] \
        [tcl::mathfunc::min {*}$differences] [tcl::mathfunc::max {*}$differences] $constant]
    }
  }
}

# ============================================================================
# Hold across the partition boundaries
# ============================================================================

dict for {instance ref} $partitions {
  set inputs {}
  set outputs {}
  foreach pin [get_pins $instance/*] {
    if {[get_property $pin name] eq "core_clk"} {
      continue
    }
    if {[get_property $pin direction] eq "input"} {
      lappend inputs $pin
    } else {
      lappend outputs $pin
    }
  }
  foreach side {in out} pins [list $inputs $outputs] {
    set path_ends [find_timing_paths -through $pins -path_delay min -group_path_count 1 -endpoint_path_count 1]
    if {![llength $path_ends]} {
      stop "no hold path crosses the [expr {$side eq "in" ? "inputs" : "outputs"}] of $instance"
    }
    set path_end [lindex $path_ends 0]
    set start [get_property $path_end startpoint]
    set end [get_property $path_end endpoint]
    set estimate [expr {[is_sram $start] || [is_sram $end]}]
    figure hold,$instance,$side [list [get_property $path_end slack] [get_full_name $start] \
      [get_full_name $end] $estimate]
  }
}

# ============================================================================
# Cells of each level
# ============================================================================

# One instance stands for each partition, since the four passes share one
# netlist. Hold buffers are the cells that repair_timing named hold* and the
# top ECO's budget cells (budget_hold*).
set counted [list top u_frame u_pass0]
set cell_counts {}
foreach cell [get_cells -hierarchical *] {
  if {[get_property $cell is_hierarchical]} {
    continue
  }
  set name [get_full_name $cell]
  set ref [get_property $cell ref_name]
  set lib_cell [get_lib_cells -quiet -of_objects $cell]
  if {$lib_cell in {"" NULL}} {
    stop "$name ($ref) is not linked to a Liberty view"
  }
  set group [group_of $name]
  if {$group ni $counted || [string match fake* $ref]} {
    continue
  }
  set area [get_property [lindex $lib_cell 0] area]
  dict incr cell_counts $group,cells
  dict set cell_counts $group,area [expr {([dict exists $cell_counts $group,area] ? [dict get $cell_counts $group,area] : 0.0) + $area}]
  set leaf [lindex [split $name /] end]
  if {[string match hold* $leaf] || [string match budget_hold* $leaf]} {
    dict set cell_counts $group,hold [expr {([dict exists $cell_counts $group,hold] ? [dict get $cell_counts $group,hold] : 0.0) + $area}]
  }
  if {[string match *_ASAP7_75t_SL $ref]} {
    dict incr cell_counts $group,slvt
  }
}
foreach group $counted level {bwt_top bwt_frame bwt_pass} {
  foreach key {cells area hold slvt} {
    if {![dict exists $cell_counts $group,$key]} {
      stop "no $key count for $level"
    }
  }
  figure cells,$level [list [dict get $cell_counts $group,cells] [dict get $cell_counts $group,area] \
    [dict get $cell_counts $group,hold] [dict get $cell_counts $group,slvt]]
}

# ============================================================================
# Session figures
# ============================================================================

file mkdir [file dirname $data_file]
set channel [open $data_file w]
puts $channel [list session ${corner}_$coupling]
puts $channel [list stamps $stamps]
dict for {key value} $figures {
  puts $channel [list $key $value]
}
close $channel
puts "clock-hold-report: [dict size $figures] figures of the $corner corner, coupling $coupling, in $data_file"
