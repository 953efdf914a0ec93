# ----------------------------------------------------------------------------
# flat_timing.tcl: flat setup, hold and partition budgets
# ----------------------------------------------------------------------------

# ============================================================================
# Budgets
# ============================================================================

# Every data pin of a partition instance, against the partition's own port
# budget in ps from the mean clock arrival at its registers. The uncertainty
# is that of both partitions' constraints.
set budget(func)         {0.0 444.0}
set budget(shift)        {0.0 4000.0}
set setup_uncertainty    27.0
set hold_uncertainty      8.0
set excluded_pins         {core_clk scan_en test_mode scan_in* scan_out* ctx_sel*}

if {[info exists ::env(FLAT_LIMITS)] && $::env(FLAT_LIMITS) ne ""} {
  source $::env(FLAT_LIMITS)
}

set failures {}

proc fail {message} {
  lappend ::failures $message
  puts "flat-timing: FAIL $message"
}

proc stop {message} {
  puts "flat-timing: FAIL $message"
  puts "flat-timing: FAIL, the analysis is incomplete"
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

set build   $::env(FLAT_BUILD)
set mode    $::env(FLAT_MODE)
set corner  $::env(FLAT_CORNER)
set reports $::env(FLAT_REPORTS)
set partition_cells {bwt_pass bwt_frame}
file mkdir $reports

if {$mode ni {func shift} || $corner ni {slow fast}} {
  stop "mode $mode and corner $corner: the modes are func and shift, the corners slow and fast"
}
lassign $budget($mode) budget_min budget_max

foreach name [concat $partition_cells bwt_top] {
  need_file $build/$name/final.v
  need_file $build/$name/final.spef
}
foreach name $partition_cells {
  need_file $::env(FLAT_SPEF_DIR)/$name.spef
}

suppress_msg 1212 1140

# Views
set cell_libs [expr {$corner eq "slow" ? $::env(LIB_FILES) : $::env(FAST_LIB_FILES)}]
foreach lib [concat $cell_libs $::env(SRAM_LIB_FILES)] {
  read_liberty [need_file $lib]
}

# Netlists
foreach name [concat $partition_cells bwt_top] {
  read_verilog $build/$name/final.v
}
if {![link_design bwt_top]} {
  stop "bwt_top does not link"
}

# Cells without a Liberty view are black boxes, which time nothing.
set unlinked {}
set partitions {}
foreach cell [get_cells -hierarchical *] {
  if {[get_property $cell is_hierarchical]} {
    set ref [get_property $cell ref_name]
    if {$ref in $partition_cells} {
      dict set partitions [get_full_name $cell] $ref
    }
    continue
  }
  if {[get_lib_cells -quiet -of_objects $cell] in {"" NULL}} {
    lappend unlinked "[get_full_name $cell] ([get_property $cell ref_name])"
  }
}
if {[llength $unlinked]} {
  fail "[llength $unlinked] cells are not linked to a Liberty view, first [lindex $unlinked 0]"
}
if {![dict size $partitions]} {
  stop "the top holds no partition instance"
}

# Parasitics
# The top's own SPEF goes first. A partition's SPEF then joins each net
# that leaves through a partition pin to the top's network of that net, and
# a top SPEF read later would replace those joined networks. The partitions'
# SPEFs are read as scripts/flat_spef.py writes them, with the coupling
# capacitors grounded as a partition's own read grounds them, since the read
# with -path drops those at the ports.
# With FLAT_COUPLING = early the partitions' copies have no coupling
# capacitors and the top's are left out too: the early bound for hold.
set early [expr {[info exists ::env(FLAT_COUPLING)] && $::env(FLAT_COUPLING) eq "early"}]
if {$early} {
  read_spef -coupling_reduction_factor 0 $build/bwt_top/final.spef
} else {
  read_spef $build/bwt_top/final.spef
}
dict for {instance ref} $partitions {
  read_spef -path $instance $::env(FLAT_SPEF_DIR)/$ref.spef
}

puts "flat-timing: mode $mode, corner $corner"
foreach name [concat bwt_top $partition_cells] {
  puts "flat-timing: read $build/$name/final.v and final.spef"
}
puts "flat-timing: partition SPEFs from $::env(FLAT_SPEF_DIR), coupling [expr {$early ? {left out (early bound) at every level} : {grounded}}]"
puts "flat-timing: partitions [join [dict keys $partitions] {, }]"

# ============================================================================
# Annotation
# ============================================================================

# A driver without parasitics counts only when its net has loads, because
# the tree's dummy loads and unused SRAM outputs drive nothing. A net that
# leaves a partition through several pins keeps the partition's parasitics
# on one of the top's nets only, which OpenSTA cannot join twice. Such nets
# are listed, and any other partly annotated net fails.
proc connected {pin} {
  set found {}
  set iterator [$pin connected_pin_iterator]
  while {[$iterator has_next]} {
    lappend found [$iterator next]
  }
  $iterator finish
  return $found
}

# Leaf pins of one direction
proc leaves {pins direction} {
  set found {}
  foreach pin $pins {
    if {![get_property $pin is_hierarchical] && ![get_property $pin is_port]
        && [get_property $pin direction] eq $direction} {
      lappend found $pin
    }
  }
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

# The pins of the driver's own partition that its net leaves through
proc partition_pins {pin} {
  set instance [lindex [split [get_full_name $pin] /] 0]
  set found {}
  foreach other [connected $pin] {
    if {[get_property $other is_hierarchical] && [string match $instance/* [get_full_name $other]]} {
      lappend found [get_full_name $other]
    }
  }
  return $found
}

set annotation_file $reports/annotation.txt
report_parasitic_annotation -report_unannotated > $annotation_file
set channel [open $annotation_file]
set section ""
set counts {}
set unannotated {}
set split {}
set partial {}
while {[gets $channel line] >= 0} {
  if {[regexp {^Found (\d+) unannotated drivers\.$} $line -> count]} {
    set section unannotated
    dict set counts unannotated $count
  } elseif {[regexp {^Found (\d+) partially unannotated drivers\.$} $line -> count]} {
    set section partial
    dict set counts partial $count
  } elseif {[regexp {^ (\S.*)$} $line -> name]} {
    set pin [get_pins -quiet $name]
    if {$section eq "" || ($pin eq "" && [get_ports -quiet $name] eq "")} {
      stop "$annotation_file: cannot read '$line'"
    }
    if {$pin eq "" && $section eq "unannotated"} {
      lappend unannotated $name
    } elseif {$pin eq ""} {
      lappend partial $name
    } elseif {$section eq "unannotated" && [has_loads $pin]} {
      lappend unannotated $name
    } elseif {$section eq "partial"} {
      if {[llength [partition_pins $pin]] > 1} {
        lappend split $name
      } else {
        lappend partial $name
      }
    }
  } elseif {![regexp {^  \S} $line] && [string trim $line] ne ""} {
    stop "$annotation_file: cannot read '$line'"
  }
}
close $channel
if {![dict exists $counts unannotated] || ![dict exists $counts partial]} {
  stop "$annotation_file holds no annotation counts"
}
puts [format "flat-timing: %d drivers without parasitics, %d of them with loads" \
  [dict get $counts unannotated] [llength $unannotated]]
puts [format "flat-timing: %d drivers partly annotated, %d of them on nets that leave a partition through several pins" \
  [dict get $counts partial] [llength $split]]
set channel [open $reports/split_nets.txt w]
foreach name $split {
  puts $channel "$name drives [join [partition_pins [get_pins $name]] {, }]"
}
close $channel
if {[llength $unannotated]} {
  fail "[llength $unannotated] nets with loads have no parasitics, first [lindex $unannotated 0]"
}
if {[llength $partial]} {
  fail "[llength $partial] nets are partly annotated, first driver [lindex $partial 0]"
}

# ============================================================================
# Constraints
# ============================================================================

# The top's constraints reference its ports to the mean clock arrival of
# every register that the session sees, which here is the whole hierarchy.
set ::clock_tree_built 1
read_sdc [need_file constraints/bwt_top.$mode.sdc]
set period [get_property [get_clocks core_clk] period]

# ============================================================================
# Slack
# ============================================================================

proc ps {seconds} {
  return [format %.1f [sta::time_sta_ui $seconds]]
}

proc group_of {name} {
  set head [lindex [split $name /] 0]
  return [expr {[dict exists $::partitions $head] && $head ne $name ? $head : "top"}]
}

proc worst_ten {path_ends} {
  set ranked [lmap path_end $path_ends {list [get_property $path_end slack] $path_end}]
  return [lmap entry [lrange [lsort -real -index 0 $ranked] 0 9] {lindex $entry 1}]
}

proc path_row {path_end} {
  set start [get_full_name [get_property $path_end startpoint]]
  set end [get_full_name [get_property $path_end endpoint]]
  return [format "  %8.1f  %-9s %-9s %s -> %s" [get_property $path_end slack] \
    [group_of $start] [group_of $end] $start $end]
}

set worst_setup [ps [sta::worst_slack_cmd max]]
set worst_hold [ps [sta::worst_slack_cmd min]]
puts ""
puts "Slack in ps, mode $mode, corner $corner:"
puts ""
puts [format "  %-8s %10s %12s" check "worst" "total neg"]
puts [format "  %-8s %10s %12s" setup $worst_setup [ps [sta::total_negative_slack_cmd max]]]
puts [format "  %-8s %10s %12s" hold $worst_hold [ps [sta::total_negative_slack_cmd min]]]
if {$worst_setup < 0} {
  fail "worst setup slack $worst_setup ps"
}
if {$worst_hold < 0} {
  fail "worst hold slack $worst_hold ps"
}

# Worst paths
foreach {side label} {max setup min hold} {
  set path_ends [find_timing_paths -path_delay $side -group_path_count 10 -endpoint_path_count 1 -sort_by_slack]
  if {![llength $path_ends]} {
    stop "no timed $label path"
  }
  puts ""
  puts "The 10 worst $label paths (slack ps, start group, end group, path):"
  foreach path_end [worst_ten $path_ends] {
    puts [path_row $path_end]
  }
  report_checks -path_delay $side -group_path_count 10 -endpoint_path_count 1 -sort_by_slack \
    -fields {slew cap fanout} -digits 1 > $reports/${label}_worst.txt
}

# Scan enable
# In shift mode scan_en is free, and its worst paths into the scan flops and
# clock gates are written in full. A shift session that times no path from
# it fails.
if {$mode eq "shift"} {
  puts ""
  puts "The worst paths from scan_en (slack ps, start group, end group, path):"
  foreach {side label} {max setup min hold} {
    set path_ends [find_timing_paths -from [get_ports scan_en] -path_delay $side -group_path_count 1 \
      -endpoint_path_count 1 -sort_by_slack]
    if {![llength $path_ends]} {
      stop "no $label path starts at scan_en"
    }
    puts "  $label"
    puts [path_row [lindex $path_ends 0]]
    report_checks -from [get_ports scan_en] -path_delay $side -format full_clock_expanded \
      -fields {slew cap fanout} -digits 1 > $reports/scan_en_${label}.txt
  }
}

# Named endpoints
# FLAT_PATHS may name endpoints whose worst paths are written in full, to
# set beside the same paths timed on the partitions' views.
if {[info exists ::env(FLAT_PATHS)] && [string trim $::env(FLAT_PATHS)] ne ""} {
  close [open $reports/named_paths.txt w]
  foreach name $::env(FLAT_PATHS) {
    set pin [get_pins -quiet $name]
    if {![llength $pin]} {
      stop "FLAT_PATHS names no pin $name"
    }
    foreach side {max min} {
      report_checks -to $pin -path_delay $side -format full_clock_expanded -digits 1 >> $reports/named_paths.txt
    }
  }
  puts "flat-timing: [llength $::env(FLAT_PATHS)] named endpoints in $reports/named_paths.txt"
}

# Boundary paths
# Every path through a data pin of a partition instance crosses at least
# one boundary.
set boundary {}
dict for {instance ref} $partitions {
  foreach pin [get_pins $instance/*] {
    if {[get_property $pin name] ne "core_clk"} {
      lappend boundary $pin
    }
  }
}
foreach {side label} {max setup min hold} {
  set path_ends [find_timing_paths -through $boundary -path_delay $side -group_path_count 10 \
    -endpoint_path_count 1 -sort_by_slack]
  puts ""
  puts "The worst $label paths across partition boundaries:"
  if {![llength $path_ends]} {
    stop "no $label path crosses a partition boundary"
  }
  foreach path_end [worst_ten $path_ends] {
    puts [path_row $path_end]
  }
  # The file keeps forty, enough for the ECO's list of top endpoints short of
  # hold (scripts/budget_list.py --hold).
  report_checks -through $boundary -path_delay $side -group_path_count 40 -endpoint_path_count 1 \
    -sort_by_slack -fields {slew cap fanout} -digits 1 > $reports/${label}_boundary.txt
}

# ============================================================================
# Partition budgets
# ============================================================================

# Mean clock arrival at each instance's flops, in ps
# The partition's constraints take the register nearest the mean as the
# reference of every port budget, and timing derates that reference like any
# clock pin. So a launch counts from the late mean and a capture from the
# early mean for setup, and the other way round for hold.
sta::worst_slack_cmd max
set instance_latencies {}
set unclocked {}
foreach pin [all_registers -clock core_clk -edge_triggered -clock_pins] {
  set ref [get_property [$pin instance] ref_name]
  set group [group_of [get_full_name $pin]]
  if {[string match fake* $ref] || [string match ICG* $ref]} {
    continue
  }
  set vertex [lindex [$pin vertices] 0]
  set found {}
  foreach side {min max} {
    set times {}
    dict for {key seconds} [::clock_arrival::edges $vertex rise $side] {
      if {[lindex $key 0] eq "core_clk"} {
        lappend times $seconds
      }
    }
    if {[llength $times]} {
      dict set found $side [expr {[tcl::mathfunc::$side {*}$times] * 1e12}]
    }
  }
  if {[dict size $found] < 2} {
    lappend unclocked [get_full_name $pin]
    continue
  }
  dict for {side time} $found {
    dict lappend instance_latencies $group,$side $time
  }
}

# Unclocked flops
if {[llength $unclocked]} {
  fail "[llength $unclocked] flops get no rising core_clk edge, first [lindex $unclocked 0]"
}
set mean_arrival {}
dict for {instance ref} $partitions {
  foreach side {min max} {
    if {![dict exists $instance_latencies $instance,$side]} {
      stop "no register of $instance has a clock arrival"
    }
    set times [dict get $instance_latencies $instance,$side]
    dict set mean_arrival $instance $side [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  }
}

# A hierarchical pin has no timing of its own, so an input is timed at the
# cells behind it and an output at its driver inside and the cells that it
# drives outside. Both count the partition's own wire to the pin on the top's
# side, so the maximum is pessimistic by that wire and the minimum
# optimistic by it.
proc worst {pin property_base side} {
  set values {}
  foreach rf {rise fall} {
    set value [get_property $pin ${property_base}_$rf]
    if {![string is double -strict $value] || [string match -nocase *inf* $value]} {
      continue
    }
    lappend values $value
  }
  if {![llength $values]} {
    return ""
  }
  return [tcl::mathfunc::$side {*}$values]
}

set rows {}
set misses {}
set untimed {}
set shorted {}
set tied {}
set unused {}
dict for {instance ref} $partitions {
  set early [dict get $mean_arrival $instance min]
  set late [dict get $mean_arrival $instance max]
  foreach pin [get_pins $instance/*] {
    set port [get_property $pin name]
    set skip 0
    foreach pattern $excluded_pins {
      if {[string match $pattern $port]} {
        set skip 1
      }
    }
    if {$skip} {
      continue
    }
    set inside {}
    set outside {}
    foreach other [connected $pin] {
      if {[string match $instance/* [get_full_name $other]]} {
        lappend inside $other
      } else {
        lappend outside $other
      }
    }
    # A pin held by a tie cell carries no timing and meets any budget.
    set direction [get_property $pin direction]
    set tie_driven 0
    foreach driver [leaves [expr {$direction eq "input" ? $outside : $inside}] output] {
      if {[string match TIE* [get_property [$driver instance] ref_name]]} {
        set tie_driven 1
      }
    }
    if {$tie_driven} {
      lappend tied [get_full_name $pin]
      continue
    }
    if {$direction eq "input"} {
      set loads [leaves $inside input]
      if {![llength $loads]} {
        lappend unused [get_full_name $pin]
        continue
      }
      set latest {}
      set earliest {}
      foreach load $loads {
        set value [worst $load arrival_max max]
        if {$value ne ""} { lappend latest $value }
        set value [worst $load arrival_min min]
        if {$value ne ""} { lappend earliest $value }
      }
      if {![llength $latest] || ![llength $earliest]} {
        lappend untimed "[get_full_name $pin] (input)"
        continue
      }
      set external_max [expr {[tcl::mathfunc::max {*}$latest] - $late}]
      set external_min [expr {[tcl::mathfunc::min {*}$earliest] - $early}]
    } else {
      set drivers [leaves $inside output]
      set loads [leaves $outside input]
      if {![llength $loads]} {
        lappend unused [get_full_name $pin]
        continue
      }
      if {[llength $drivers] != 1} {
        lappend shorted "[get_full_name $pin] ([llength $drivers] drivers)"
        continue
      }
      set driver [lindex $drivers 0]
      set required_max {}
      set required_min {}
      foreach rf {rise fall} {
        set arrival_max [get_property $driver arrival_max_$rf]
        set arrival_min [get_property $driver arrival_min_$rf]
        foreach load $loads {
          set slack_max [get_property $load slack_max_$rf]
          set slack_min [get_property $load slack_min_$rf]
          if {![string match -nocase *inf* "$arrival_max$slack_max"]} {
            lappend required_max [expr {$arrival_max + $slack_max}]
          }
          if {![string match -nocase *inf* "$arrival_min$slack_min"]} {
            lappend required_min [expr {$arrival_min - $slack_min}]
          }
        }
      }
      if {![llength $required_max] || ![llength $required_min]} {
        lappend untimed "[get_full_name $pin] (output)"
        continue
      }
      set external_max [expr {$period + $early - $setup_uncertainty - [tcl::mathfunc::min {*}$required_max]}]
      set external_min [expr {$late + $hold_uncertainty - [tcl::mathfunc::max {*}$required_min]}]
    }
    lappend rows [list $instance $direction $port $external_min $external_max]
    if {$external_max > $budget_max || $external_min < $budget_min} {
      lappend misses [format "%s %s uses min %.1f, max %.1f ps, budget %.1f to %.1f" \
        [get_full_name $pin] $direction $external_min $external_max $budget_min $budget_max]
    }
  }
}

# Tables
set channel [open $reports/budgets.txt w]
puts $channel "# mode $mode, corner $corner, budget $budget_min to $budget_max ps"
puts $channel [format "%-9s %-7s %-24s %9s %9s" instance side pin "min ps" "max ps"]
foreach row $rows {
  lassign $row instance direction port low high
  puts $channel [format "%-9s %-7s %-24s %9.1f %9.1f" $instance $direction $port $low $high]
}
close $channel

puts ""
puts "Partition budgets in ps, budget $budget_min to $budget_max. An input uses its arrival"
puts "after the mean clock arrival at the instance's flops, an output the time that the"
puts "top takes before the capturing edge. Early and late are the derated means."
puts ""
set format "  %-9s %7s %7s %-7s %5s %8s %8s %-22s %6s"
puts [format $format instance early late side pins "min" "max" "worst pin" misses]
dict for {instance ref} $partitions {
  foreach direction {input output} {
    set selected {}
    foreach row $rows {
      if {[lindex $row 0] eq $instance && [lindex $row 1] eq $direction} {
        lappend selected $row
      }
    }
    if {![llength $selected]} {
      stop "no timed $direction pin on $instance"
    }
    set worst_row [lindex [lsort -real -index 4 -decreasing $selected] 0]
    set low [tcl::mathfunc::min {*}[lmap row $selected {lindex $row 3}]]
    set count 0
    foreach row $selected {
      if {[lindex $row 4] > $budget_max || [lindex $row 3] < $budget_min} {
        incr count
      }
    }
    puts [format $format $instance [format %.1f [dict get $mean_arrival $instance min]] \
      [format %.1f [dict get $mean_arrival $instance max]] $direction \
      [llength $selected] [format %.1f $low] [format %.1f [lindex $worst_row 4]] [lindex $worst_row 2] $count]
  }
}
puts "  [llength $unused] pins drive or reach nothing across the boundary: [join $unused {, }]"
puts "  [llength $tied] pins are held by tie cells: [join $tied {, }]"
set channel [open $reports/untimed_pins.txt w]
puts $channel [join $untimed \n]
close $channel
puts "  [llength $untimed] pins carry no timed path, listed in $reports/untimed_pins.txt"

# Shift mode holds every scan flop on its scan input, so a data pin that
# reaches only functional inputs has no check there.
if {[llength $untimed] && $mode eq "func"} {
  fail "[llength $untimed] partition pins carry no timed path, first [lindex $untimed 0]"
}
if {[llength $shorted]} {
  fail "[llength $shorted] partition outputs have other than one driver, [join $shorted {, }]"
}
if {[llength $misses]} {
  fail "[llength $misses] partition pins miss their budget"
  foreach miss [lrange $misses 0 19] {
    puts "flat-timing:   $miss"
  }
}

# ============================================================================
# Result
# ============================================================================

puts ""
puts "flat-timing: reports in $reports"
if {[llength $failures]} {
  puts "flat-timing: FAIL, $mode $corner, [llength $failures] failures"
  exit 1
}
puts "flat-timing: PASS, $mode $corner"
