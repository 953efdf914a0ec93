# ----------------------------------------------------------------------------
# clock_hold_report.tcl: clock and hold report from the sessions
# ----------------------------------------------------------------------------

set build $::env(FLAT_BUILD)
set levels {bwt_pass bwt_frame bwt_top}
set sessions {slow_grounded fast_grounded slow_early fast_early}
set chain {u_frame u_pass0 u_pass1 u_pass2 u_pass3 u_frame}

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

proc spread {values} {
  return [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]
}

# ============================================================================
# Session figures
# ============================================================================

set data_dir $::env(CLOCK_HOLD_DATA_DIR)
set report_file $::env(CLOCK_HOLD_REPORT)
set stamps [input_stamps]
set data {}
foreach session $sessions {
  set path [need_file $data_dir/$session.data]
  set channel [open $path]
  while {[gets $channel line] >= 0} {
    dict set data $session [lindex $line 0] [lindex $line 1]
  }
  close $channel
  if {![dict exists $data $session session] || [dict get $data $session session] ne $session} {
    stop "$path holds no figures of the session $session"
  }
  if {[dict get $data $session stamps] ne $stamps} {
    stop "$path was measured on other databases than those in $build"
  }
}

proc get {session key} {
  if {![dict exists $::data $session $key]} {
    stop "the $session session holds no figure $key"
  }
  return [dict get $::data $session $key]
}

# Finish-stage summary line of a level
proc summary_line {level label pattern} {
  set path [need_file $::build/$level/reports/final_summary.txt]
  set channel [open $path]
  set text [read $channel]
  close $channel
  if {![regexp -line "^$label\\s+$pattern" $text -> first second]} {
    stop "$path has no line '$label'"
  }
  return [list $first $second]
}

# ============================================================================
# Report
# ============================================================================

set limit(insertion)      595.0
set limit(partition_skew)  80.0
set limit(flat_skew)      100.0
set limit(hold_share)      10.0
set limit(slvt_share)      25.0
set budget(pin)           240.0
set budget(pin_match)      10.0

set lines {}

# A line of text, or a format and its values
proc line {args} {
  lappend ::lines [expr {[llength $args] > 1 ? [format {*}$args] : [lindex $args 0]}]
}

# A value, marked * when it rests on the SRAM views
proc value {number {estimate 0}} {
  return "[format %.1f $number][expr {$estimate ? "*" : " "}]"
}

proc result {number limit {strict 0}} {
  set inside [expr {$strict ? $number < $limit : $number <= $limit}]
  return [expr {$inside ? "meets" : "misses"}]
}

set instances {u_frame u_pass0 u_pass1 u_pass2 u_pass3}

line "Gangneung-BWT clock and hold report"
line ""
line "Flat analysis of the routed hierarchy in functional mode, from these databases:"
foreach stamp $stamps {
  lassign $stamp path size seconds
  line "  %-26s %12d bytes  %s" $path $size [clock format $seconds -format "%Y-%m-%d %H:%M" -gmt 1]
}
line "Each corner is a session of its own, with the coupling capacitors grounded"
line "and, for hold, also left out (early bound). Times are in ps from the core_clk"
line "port, midway between the early and late arrival. A value marked * rests on the"
line "abstract, typical-only SRAM views and is an estimate."

# Clock tree
line ""
line "1 Clock tree"
line ""
line "1.1 Top: stages from the core_clk port, arrival at each stage's output"
line ""
set trunk [get slow_grounded stages,u_pass0]
foreach instance $instances {
  set stages [get slow_grounded stages,$instance]
  set shared 0
  while {$shared < [llength $trunk] && $shared < [llength $stages]
         && [lindex $trunk $shared 0] eq [lindex $stages $shared 0]} {
    incr shared
  }
  set trunk [lrange $trunk 0 [expr {$shared - 1}]]
}
line "  %-9s %-36s %-22s %8s %8s" branch stage cell SS FF
set fast_trunk [get fast_grounded stages,u_pass0]
for {set index 0} {$index < [llength $trunk]} {incr index} {
  lassign [lindex $trunk $index] name ref slow
  line "  %-9s %-36s %-22s %8s %8s" trunk $name $ref [value $slow] [value [lindex $fast_trunk $index 2]]
}
foreach instance $instances {
  set slow_stages [get slow_grounded stages,$instance]
  set fast_stages [get fast_grounded stages,$instance]
  for {set index [llength $trunk]} {$index < [llength $slow_stages]} {incr index} {
    lassign [lindex $slow_stages $index] name ref slow
    line "  %-9s %-36s %-22s %8s %8s" $instance $name $ref [value $slow] [value [lindex $fast_stages $index 2]]
  }
}
line ""
line "Partition clock pins, budget $budget(pin) ps matched within $budget(pin_match) ps at SS:"
line ""
line "  %-9s %8s %8s" instance SS FF
set pins {}
foreach instance $instances {
  set slow [get slow_grounded pin,$instance]
  lappend pins $slow
  line "  %-9s %8s %8s" $instance [value $slow] [value [get fast_grounded pin,$instance]]
}
set pin_low [tcl::mathfunc::min {*}$pins]
set pin_high [tcl::mathfunc::max {*}$pins]
set pin_result [expr {abs($pin_low - $budget(pin)) <= $budget(pin_match) && abs($pin_high - $budget(pin)) <= $budget(pin_match)
  && $pin_high - $pin_low <= $budget(pin_match) ? "meets" : "misses"}]
line "  %-9s %8s %8s  %s" spread [value [spread $pins]] [value [spread [lmap instance $instances {get fast_grounded pin,$instance}]]] $pin_result

line ""
line "1.2 Partitions: tree cells from the clock pin, levels to the sinks, and"
line "insertion from the pin to the flops and SRAM clock pins at SS"
line ""
line "  %-9s %7s %5s %6s %6s %8s %8s %8s %8s %8s %8s" instance buffers gates "flop" "SRAM" "flop" "flop" "flop" "SRAM" "SRAM" "SRAM"
line "  %-9s %7s %5s %6s %6s %8s %8s %8s %8s %8s %8s" "" "" "" levels levels min mean max min mean max
foreach instance $instances {
  lassign [get slow_grounded tree,$instance] buffers gates others
  lassign [get slow_grounded levels,$instance,flop] flop_low flop_high
  lassign [get slow_grounded levels,$instance,sram] sram_low sram_high
  set pin [get slow_grounded pin,$instance]
  lassign [get slow_grounded sinks,$instance,flop] count low average high
  lassign [get slow_grounded sinks,$instance,sram] sram_count sram_min sram_mean sram_max
  line "  %-9s %7d %5d %6s %6s %8s %8s %8s %8s %8s %8s" $instance $buffers $gates "$flop_low-$flop_high" \
    "$sram_low-$sram_high" [value [expr {$low - $pin}]] [value [expr {$average - $pin}]] [value [expr {$high - $pin}]] \
    [value [expr {$sram_min - $pin}] 1] [value [expr {$sram_mean - $pin}] 1] [value [expr {$sram_max - $pin}] 1]
  if {$others} {
    line "  %-9s %d clock loads are neither tree cells nor sinks" $instance $others
  }
}

# Insertion
line ""
line "2 Insertion delay at SS, limit $limit(insertion) ps to every flop and SRAM clock pin"
line ""
line "  %-9s %-6s %6s %8s %8s %8s  %s" group sinks count min mean max result
set latest {}
foreach group [concat $instances top] {
  foreach kind [expr {$group eq "top" ? "flop" : "flop sram"}] {
    lassign [get slow_grounded sinks,$group,$kind] count low average high
    set estimate [expr {$kind eq "sram"}]
    line "  %-9s %-6s %6d %8s %8s %8s  %s" $group [expr {$estimate ? "SRAMs" : "flops"}] $count \
      [value $low $estimate] [value $average $estimate] [value $high $estimate] [result $high $limit(insertion)]
  }
}
lassign [get slow_grounded extremes,hierarchy] low high
line "  %-9s %-6s %6s %8s %8s %8s  %s" latest all "" "" "" [value [lindex $high 0] [expr {[lindex $high 1] eq "sram"}]] \
  [result [lindex $high 0] $limit(insertion)]

# Skew
line ""
line "3 Skew, limits $limit(partition_skew) ps within a partition and $limit(flat_skew) ps across the hierarchy (SS)"
line ""
line "  %-9s %10s %10s %10s %10s  %s" group "flops SS" "all SS" "flops FF" "all FF" result
proc skew_row {group limit_value} {
  set row {}
  foreach session {slow_grounded fast_grounded} {
    set flops {}
    foreach member [expr {$group eq "hierarchy" ? [concat $::instances top] : $group}] {
      lassign [get $session sinks,$member,flop] count low average high
      lappend flops $low $high
    }
    lassign [get $session extremes,$group] low high
    set all [expr {[lindex $high 0] - [lindex $low 0]}]
    set estimate [expr {[lindex $low 1] eq "sram" || [lindex $high 1] eq "sram"}]
    lappend row [value [spread $flops]] [value $all $estimate]
    if {$session eq "slow_grounded"} {
      set slow_all $all
    }
  }
  line "  %-9s %10s %10s %10s %10s  %s" $group {*}$row [expr {$limit_value eq "" ? "" : [result $slow_all $limit_value]}]
}
foreach group [concat $instances top] {
  skew_row $group [expr {$group eq "top" ? "" : $limit(partition_skew)}]
}
skew_row hierarchy $limit(flat_skew)

# SRAM pins against flops
line ""
line "4 SRAM clock pins against the flops of the same partition"
line ""
line "  %-9s %-6s %8s %8s %8s %8s %8s %8s" instance corner "flop" "flop" "SRAM" "SRAM" "SRAM" "SRAM"
line "  %-9s %-6s %8s %8s %8s %8s %8s %8s" "" "" mean range mean range "- flop" count
foreach instance $instances {
  foreach session {slow_grounded fast_grounded} label {SS FF} {
    lassign [get $session sinks,$instance,flop] count low average high
    lassign [get $session sinks,$instance,sram] sram_count sram_low sram_mean sram_high
    line "  %-9s %-6s %8s %8s %8s %8s %8s %8d" $instance $label [value $average] [value [expr {$high - $low}]] \
      [value $sram_mean 1] [value [expr {$sram_high - $sram_low}] 1] [value [expr {$sram_mean - $average}] 1] $sram_count
  }
}

# Links
line ""
line "5 Links through the top's stations: clock arrival at the launching and"
line "capturing flops of each bit, capture less launch"
line ""
line "  %-17s %-6s %-15s %-6s %5s %8s %8s %8s %8s %8s" link kind hop corner bits launch capture mean min max
foreach source [lrange $chain 0 end-1] destination [lrange $chain 1 end] {
  foreach kind {block order} {
    foreach hop {1 2} label [list "$source>station" "station>$destination"] {
      foreach session {slow_grounded fast_grounded} corner {SS FF} {
        lassign [get $session link,$source,$kind,$hop] bits paths launch capture average low high constant
        line "  %-17s %-6s %-15s %-6s %5d %8s %8s %8s %8s %8s" "$source>$destination" $kind $label $corner $bits \
          [value $launch] [value $capture] [value $average] [value $low] [value $high]
      }
    }
  }
}
set constants {}
foreach source [lrange $chain 0 end-1] {
  foreach kind {block order} {
    foreach hop {1 2} {
      lassign [get slow_grounded link,$source,$kind,$hop] bits paths launch capture average low high constant
      foreach name $constant {
        dict set constants $name 1
      }
    }
  }
}
line ""
line "Link pins held constant or without a load are no bits: [expr {[dict size $constants] ? [join [dict keys $constants] {, }] : "none"}]."

# Hold
line ""
line "6 Worst hold slack of the paths through each partition's ports, limit 0 ps"
line ""
line "The limit applies with the coupling grounded, as sign-off reads it. The early"
line "bound, with every coupling capacitor left out, is a figure."
line ""
line "  %-9s %-4s %10s %10s %10s %10s  %s" instance side "SS ground" "FF ground" "SS early" "FF early" result
set worst {}
foreach instance $instances {
  foreach side {in out} {
    set row {}
    set grounded {}
    foreach session {slow_grounded fast_grounded slow_early fast_early} {
      lassign [get $session hold,$instance,$side] slack start end estimate
      lappend row [value $slack $estimate]
      if {[string match *_grounded $session]} {
        lappend grounded $slack
      }
      if {![dict exists $worst $session] || $slack < [lindex [dict get $worst $session] 0]} {
        dict set worst $session [list $slack $start $end $estimate]
      }
    }
    line "  %-9s %-4s %10s %10s %10s %10s  %s" $instance $side {*}$row \
      [expr {[tcl::mathfunc::min {*}$grounded] >= 0 ? "meets" : "misses"}]
  }
}
line ""
line "Worst path of each session:"
foreach session {slow_grounded fast_grounded slow_early fast_early} {
  lassign [dict get $worst $session] slack start end estimate
  line "  %-14s %8s  %s -> %s" $session [value $slack $estimate] $start $end
}

# Cell shares
line ""
line "7 Hold buffers, share of cell area, limit below $limit(hold_share)%"
line ""
line "The finish stage's summary (build/LEVEL/reports/final_summary.txt) counts the"
line "cells named hold*. The flat netlist count adds the top ECO's budget_hold* cells."
line ""
line "  %-9s %12s %12s %8s %12s %8s  %s" level "hold um2" "cell um2" share "netlist um2" share result
set hold_shares {}
foreach level {bwt_pass bwt_frame bwt_top} {
  lassign [summary_line $level "hold buffer area" {([\d.]+) \(([\d.]+)%\)}] hold_area share
  lassign [summary_line $level "cell area um2" {([\d.]+)()}] cell_area
  lassign [get slow_grounded cells,$level] cells netlist_area netlist_hold slvt
  set netlist_share [expr {100.0 * $netlist_hold / $netlist_area}]
  set larger [expr {max($share, $netlist_share)}]
  line "  %-9s %12.1f %12.1f %7.1f%% %12.1f %7.1f%%  %s" $level $hold_area $cell_area $share $netlist_hold $netlist_share \
    [result $larger $limit(hold_share) 1]
}

line ""
line "8 SLVT share of cells, limit $limit(slvt_share)%"
line ""
line "The summary counts placed standard cells, the netlist count also the tie cells."
line ""
line "  %-9s %8s %8s %10s %8s  %s" level cells summary "netlist" netlist result
foreach level {bwt_pass bwt_frame bwt_top} {
  lassign [summary_line $level "cells" {(\d+)()}] cells
  set shares [summary_line $level "vt L/R/SL pct" {[\d.]+ / [\d.]+ / ([\d.]+)()}]
  set share [lindex $shares 0]
  lassign [get slow_grounded cells,$level] netlist_cells netlist_area netlist_hold slvt
  set netlist_share [expr {100.0 * $slvt / $netlist_cells}]
  line "  %-9s %8d %7.1f%% %10d %7.1f%%  %s" $level $cells $share $netlist_cells $netlist_share \
    [result [expr {max($share, $netlist_share)}] $limit(slvt_share)]
}

set channel [open $report_file w]
puts $channel [join $lines \n]
close $channel
puts [join $lines \n]
puts ""
puts "clock-hold-report: written to $report_file"
