# ----------------------------------------------------------------------------
# eco_swap.tcl: threshold-voltage swaps alone on the routed database
# ----------------------------------------------------------------------------
source flow/common/setup.tcl
source flow/common/clock_procs.tcl

read_db $level_dir/route.odb
set ::clock_tree_built 1
read_constraints
set block   [ord::get_db_block]
set reports $level_dir/reports

# Extracted parasitics
# The extraction runs in a process of its own, because it reorders the wires
# of the database in memory, and a database written after it failed the
# router's own checks by the thousand. Its one rule set is read into each
# corner on its own, since one read left the fast corner on the slow
# corner's wires.
exec openroad -no_init -no_splash -exit -threads $::env(THREADS) flow/common/extract.tcl \
  >& $level_dir/logs/extract.log
foreach corner $stage_corners {
  read_spef -corner $corner $level_dir/route.spef
}
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 \
  -scenes slow > $reports/eco_before_setup.txt
report_checks -path_delay min -group_path_count 20 -digits 1 -scenes fast > $reports/eco_before_hold.txt
report_stage_summary eco_before

# Threshold-voltage swaps
# The three flavours of a cell share its outline and pins, so a swap leaves
# every wire as routed. Cells on failing setup paths at SS move to the next
# faster flavour, and cells on failing hold paths at FF to the next slower
# one where their setup slack allows.
set faster [dict create R L L SL]
set slower [dict create SL L L R]

# The output pins of each failing path are listed before any other timing
# query or swap, since either can invalidate the paths found.
proc path_outputs {path_end} {
  set start   [get_full_name [get_property $path_end startpoint]]
  set on_data 0
  set outputs {}
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    if {[get_full_name $pin] eq $start} {
      set on_data 1
    }
    if {$on_data && [get_property $pin direction] eq "output"} {
      lappend outputs [get_full_name $pin]
    }
  }
  return $outputs
}

proc add_swaps {pin_names steps setup_floor} {
  global block swaps
  foreach pin_name $pin_names {
    set pin  [get_pins -quiet $pin_name]
    set cell [get_cells -quiet -of_objects $pin]
    if {$cell eq ""} {
      continue
    }
    set name [get_full_name $cell]
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [dict exists $swaps $name] || [[$inst getMaster] isBlock]} {
      continue
    }
    set master [[$inst getMaster] getName]
    if {![regexp {^(.*_ASAP7_75t_)(R|L|SL)$} $master all stem flavour] || ![dict exists $steps $flavour]} {
      continue
    }
    if {$setup_floor ne "" && [get_property $pin slack_max] < $setup_floor} {
      continue
    }
    set target [[ord::get_db] findMaster $stem[dict get $steps $flavour]]
    if {$target ne "NULL"} {
      dict set swaps $name $target
    }
  }
}

# Slacks in ps
for {set round 1} {$round <= 6} {incr round} {
  set setup_pins {}
  foreach path_end [find_timing_paths -path_delay max -scenes slow -group_path_count 500 \
                      -endpoint_path_count 1 -slack_max 0] {
    lappend setup_pins {*}[path_outputs $path_end]
  }
  set hold_pins {}
  foreach path_end [find_timing_paths -path_delay min -scenes fast -group_path_count 500 \
                      -endpoint_path_count 1 -slack_max 5] {
    lappend hold_pins {*}[path_outputs $path_end]
  }
  set swaps [dict create]
  add_swaps [lsort -unique $setup_pins] $faster ""
  add_swaps [lsort -unique $hold_pins] $slower 30
  dict for {name target} $swaps {
    [$block findInst $name] swapMaster $target
  }
  puts "eco: round $round, [dict size $swaps] cells swapped"
  if {[dict size $swaps] == 0} {
    break
  }
}

# Reports
report_tree "eco"
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 \
  -scenes slow > $reports/eco_setup.txt
report_checks -path_delay min -group_path_count 20 -digits 1 -scenes fast > $reports/eco_hold.txt
report_stage_summary eco

write_db $level_dir/eco.odb
