# ----------------------------------------------------------------------------
# handoff.tcl: port budget and clock latency files
# ----------------------------------------------------------------------------
source flow/common/setup.tcl

# Port budgets as the constraints set them
# Each set_input_delay and set_output_delay of the functional constraints is
# recorded on its way to the timer.
set budgets [dict create]

proc object_name {object} {
  if {[catch {get_full_name $object} name]} {
    return $object
  }
  return $name
}

proc record_delay {direction arguments} {
  set clock ""
  set sides {min max}
  set positional {}
  for {set index 0} {$index < [llength $arguments]} {incr index} {
    set word [lindex $arguments $index]
    switch -- $word {
      -clock {
        incr index
        set clock [object_name [lindex $arguments $index]]
      }
      -reference_pin {
        incr index
      }
      -min {
        set sides {min}
      }
      -max {
        set sides {max}
      }
      -add_delay {
      }
      default {
        if {[string index $word 0] eq "-"} {
          error "handoff: set_${direction}_delay $word is not read here"
        }
        lappend positional $word
      }
    }
  }
  if {[llength $positional] != 2 || $clock eq ""} {
    error "handoff: cannot read set_${direction}_delay $arguments"
  }
  lassign $positional delay objects
  foreach object $objects {
    foreach side $sides {
      dict set ::budgets [object_name $object] $direction $clock $side $delay
    }
  }
}

# Source latency that a partition's constraints assume at its clock pin
set latency_budgets [dict create]
proc record_latency {arguments} {
  if {[lsearch -exact $arguments -source] < 0} {
    return
  }
  foreach word [lrange $arguments 0 end-1] {
    if {[string is double -strict $word]} {
      set delay $word
    }
  }
  if {![info exists delay]} {
    error "handoff: cannot read set_clock_latency $arguments"
  }
  foreach clock [lindex $arguments end] {
    dict set ::latency_budgets [object_name $clock] $delay
  }
}
rename set_clock_latency handoff_set_clock_latency
proc set_clock_latency {args} {
  record_latency $args
  handoff_set_clock_latency {*}$args
}

rename set_input_delay handoff_set_input_delay
rename set_output_delay handoff_set_output_delay
proc set_input_delay {args} {
  record_delay input $args
  handoff_set_input_delay {*}$args
}
proc set_output_delay {args} {
  record_delay output $args
  handoff_set_output_delay {*}$args
}

read_db $level_dir/final.odb
set ::clock_tree_built 1
read_constraints
read_spef $level_dir/final.spef

if {![dict size $budgets]} {
  error "handoff: the constraints set no port delay"
}
rename set_clock_latency {}
rename handoff_set_clock_latency set_clock_latency

set channel [open $level_dir/$top.budget w]
puts $channel "# $top.budget: port budgets of $top, written by flow/common/handoff.tcl"
puts $channel "# Delays in ps from the mean clock arrival at the registers ($top.latency)."
puts $channel "# A clock row is the source latency that the constraints assume at the pin."
puts $channel "# Ports without a row are held constant in functional mode."
puts $channel [format "# %-26s %-9s %-9s %8s %8s" port direction clock min max]
foreach clock [lsort [dict keys $latency_budgets]] {
  set delay [dict get $latency_budgets $clock]
  foreach source [get_full_name [get_property [get_clocks $clock] sources]] {
    puts $channel [format "  %-26s %-9s %-9s %8.1f %8.1f" $source clock $clock $delay $delay]
  }
}
foreach port [lsort -dictionary [dict keys $budgets]] {
  dict for {direction clocks} [dict get $budgets $port] {
    dict for {clock sides} $clocks {
      foreach side {min max} {
        if {![dict exists $sides $side]} {
          error "handoff: $port has no $side $direction delay on $clock"
        }
      }
      puts $channel [format "  %-26s %-9s %-9s %8.1f %8.1f" $port $direction $clock \
        [dict get $sides min] [dict get $sides max]]
    }
  }
}
close $channel
puts "handoff: [dict size $budgets] port budgets in $level_dir/$top.budget"

# Clock latency
# Arrivals are midway between early and late, as the constraints' reference
# takes them. They count from the level's own clock port, so the source
# latency that a partition's constraints carry for the top's share of the
# tree is taken out.
set_clock_latency -source 0 [all_clocks]

proc summary {values} {
  set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
  return [format "%6d %8.1f %8.1f %8.1f" [llength $values] \
    [tcl::mathfunc::min {*}$values] $mean [tcl::mathfunc::max {*}$values]]
}

set macro_names [::clock_arrival::macros]
set latencies [::clock_arrival::latencies $macro_names]
set channel [open $level_dir/$top.latency w]
puts $channel "# $top.latency: clock arrival at the sinks of $top, written by flow/common/handoff.tcl"
puts $channel "# ps from the clock port, midway between early and late arrival, with parasitics"
puts $channel "# from final.spef. The register mean is the reference of $top.budget. Macros"
puts $channel "# are the SRAM clock pins, and at the top the partitions' clock pins."
puts $channel [format "# %-9s %-8s %-10s %6s %8s %8s %8s" clock corner sinks count min mean max]
foreach clock [lsort [lmap clock [all_clocks] {get_full_name $clock}]] {
  set registers [dict create]
  if {[dict exists $latencies $clock]} {
    dict for {pin corners} [dict get $latencies $clock] {
      dict for {corner seconds} $corners {
        dict lappend registers $corner [expr {$seconds * 1e12}]
      }
    }
  }
  set macros [dict create]
  set macro_pins {}
  foreach cell [get_cells -hierarchical *] {
    if {[get_property $cell ref_name] in $macro_names} {
      foreach pin [get_pins -of_objects $cell] {
        if {[get_property $pin direction] eq "input" && [get_property $pin is_clock]} {
          lappend macro_pins $pin
        }
      }
    }
  }
  foreach pin $macro_pins {
    set arrival [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
    if {[dict exists $arrival $clock]} {
      dict for {corner seconds} [dict get $arrival $clock] {
        dict lappend macros $corner [expr {$seconds * 1e12}]
      }
    }
  }
  if {![dict size $registers]} {
    error "handoff: no register of $clock has a clock arrival"
  }
  foreach corner $stage_corners {
    if {![dict exists $registers $corner]} {
      error "handoff: $clock has no register arrival at $corner"
    }
    puts $channel [format "  %-9s %-8s %-10s %s" $clock $corner registers [summary [dict get $registers $corner]]]
    if {[dict exists $macros $corner]} {
      puts $channel [format "  %-9s %-8s %-10s %s" $clock $corner macros [summary [dict get $macros $corner]]]
    }
  }
}
close $channel
puts "handoff: clock latency in $level_dir/$top.latency"
