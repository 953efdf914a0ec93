# ----------------------------------------------------------------------------
# eco.tcl: repairs and threshold-voltage ECO on the routed database
# ----------------------------------------------------------------------------
# A level's ECO may time a third corner, fast_early (ECO_CORNERS): the fast
# cells with the partitions' fast views written with coupling at its early
# bound (VIEW_EARLY in flow/common/views.tcl), so that hold is repaired
# against it too. With ECO_EARLY_OWN = 1 the level's own nets are read in
# that corner with coupling at the same bound (a factor of 0), where they
# are grounded otherwise: a partition's hold inside it, which it alone can
# repair, read down to -16.5 ps (pass) and -11.7 ps (frame) that way on the
# seventh pass. setup.tcl, an input of every stage from the floorplan on,
# has the libraries of slow, fast and typical alone; the ECO adds this
# corner's to its table as setup.tcl writes it.
proc add_fast_early_libs {args} {
  trace remove variable ::corner_libs write add_fast_early_libs
  dict set ::corner_libs fast_early [concat $::env(FAST_LIB_FILES) $::env(MACRO_FAST_EARLY_LIB_FILES)]
}
if {"fast_early" in $::env(STAGE_CORNERS)} {
  trace add variable ::corner_libs write add_fast_early_libs
}
source flow/common/setup.tcl
source flow/common/clock_procs.tcl
source flow/common/unread_pins.tcl

# Round 1 (the eco stage) works on the routed database. Round 2 (the eco_fix
# stage, where a level asks for it with ECO_FIX = 1) works on round 1's
# result and mends what its routing left: the same repairs on the new
# parasitics, without the level's edits or moves.
set eco_round $::env(ECO_ROUND)
set in_stage  [expr {$eco_round == 1 ? "route" : "eco"}]
set out_stage [expr {$eco_round == 1 ? "eco" : "eco_fix"}]
read_db $level_dir/$in_stage.odb
set ::clock_tree_built 1
read_constraints
# Hold from test_mode
# With the test pins free (SDC_FREE_TEST_PINS) the constraints time the
# hold of both, so that the repair also sees the paths that test_mode
# switches. But test_mode is held by case analysis in both modes' sign-off
# constraints (0 in func, 1 in shift), so no path that it launches is timed
# at sign-off; the specification has it static in functional mode and at 1
# through shift and capture (doc/specification.rst, doc/interface.rst). On
# the eighth pass's pass the repair at fast_early put two HB4 cells
# on it, each driving three to six NOR2 and OR2 loads across the block,
# which left 11 pins at up to 425 ps of slew at SS against the 320 ps limit
# once routed. Paths launched by test_mode are therefore left out of the
# ECO's hold timing; the paths that it switches stay timed.
if {[info exists ::env(SDC_FREE_TEST_PINS)] && [llength [get_ports -quiet test_mode]] == 1} {
  set_false_path -hold -from [get_ports test_mode]
}
set block   [ord::get_db_block]
set reports $level_dir/reports

# Extracted parasitics
# The extraction runs in a process of its own, because it reorders the wires
# of the database in memory, and a database written after it failed the
# router's own checks by the thousand. Its one rule set is read into each
# corner on its own, since one read left the fast corner on the slow
# corner's wires.
proc extract {stage} {
  global level_dir stage_corners
  exec env EXTRACT_STAGE=$stage STAGE_CORNERS=[lsearch -all -inline -not $stage_corners fast_early] openroad -no_init -no_splash -exit -threads $::env(THREADS) \
    flow/common/extract.tcl >& $level_dir/logs/extract_$stage.log
  foreach corner $stage_corners {
    if {$corner eq "fast_early" && $::env(ECO_EARLY_OWN)} {
      read_spef -corner $corner -coupling_reduction_factor 0 $level_dir/$stage.spef
    } else {
      read_spef -corner $corner $level_dir/$stage.spef
    }
  }
}
extract $in_stage
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 \
  -scenes slow > $reports/${out_stage}_before_setup.txt
report_checks -path_delay min -group_path_count 20 -digits 1 -scenes fast > $reports/${out_stage}_before_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/${out_stage}_before_drv.txt
report_stage_summary ${out_stage}_before

# Physical repairs
# The nets of every new, moved or resized cell lose their wires and are
# routed again, incrementally, while every other wire stays as routed.
set placed_before [dict create]
foreach inst [$block getInsts] {
  dict set placed_before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}
set_global_routing_layer_adjustment M2-$::env(MAX_LAYER) 0.25
set_global_routing_layer_adjustment M2 0.5
global_route -start_incremental
set units [$block getDbUnitsPerMicron]

# Cell moves
# A level lists cells by name pattern with an offset in um, each moved and
# then legalized with the rest.
set moves {}
if {$eco_round == 1} {
  set moves $::env(ECO_MOVES)
}
foreach {pattern dx dy} $moves {
  foreach inst [$block getInsts] {
    if {[string match $pattern [$inst getName]]} {
      lassign [$inst getLocation] x y
      $inst setLocation [expr {$x + int($dx * $units)}] [expr {$y + int($dy * $units)}]
      puts "eco: [$inst getName] moved by $dx $dy um"
    }
  }
}

# Cell sizes
# A level lists cells by name with the master that each takes (ECO_RESIZE),
# for a path that the flat reports show outside its budget.
set resizes {}
if {$eco_round == 1} {
  set resizes $::env(ECO_RESIZE)
}
foreach {name master_name} $resizes {
  set inst [$block findInst $name]
  set master [[ord::get_db] findMaster $master_name]
  if {$inst eq "NULL" || $master eq "NULL"} {
    error "eco: cannot size $name to $master_name"
  }
  puts "eco: $name sized from [[$inst getMaster] getName] to $master_name"
  $inst swapMaster $master
}

# Level edits
# A level may name a script of its own (ECO_EDIT_TCL), which runs here on
# the extracted database; the cells that it moves, resizes or adds are
# routed again with the rest.
if {$eco_round == 1 && $::env(ECO_EDIT_TCL) ne ""} {
  source $::env(ECO_EDIT_TCL)
}

# Clock sinks with slow edges
# The tree builder can hang a register on an upper net of its tree, far
# from that net's driver: on the routed top of the fifth pass one flop so
# reached had 64 ps of clock slew, against sign-off's 60 ps at TT, where
# every other register was under 40 ps. Each register clock pin whose slew
# exceeds ECO_CLOCK_SINK_SLEW (ps, 0 for none) gets a BUFx4 of its own
# beside it; the hold repair below sees the added delay.
if {$::env(ECO_CLOCK_SINK_SLEW) > 0} {
  set slow_sinks {}
  foreach pin [get_pins -hierarchical */CLK] {
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm eq "NULL" || [[[$iterm getInst] getMaster] isBlock] ||
        [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
      continue
    }
    if {[get_property $pin slew_max] > $::env(ECO_CLOCK_SINK_SLEW)} {
      lappend slow_sinks [list $iterm [get_property $pin slew_max]]
    }
  }
  foreach item $slow_sinks {
    lassign $item iterm slew
    puts [format "eco: %s clock slew %.1f ps, given a driver of its own" [iterm_name $iterm] $slew]
    insert_ahead $iterm 1 BUFx4_ASAP7_75t_L "clock_sink_[[$iterm getInst] getId]"
  }
  puts "eco: [llength $slow_sinks] clock sinks over $::env(ECO_CLOCK_SINK_SLEW) ps of slew"
}

# Port buffers
# The scan outputs are stitched after the ports are buffered, so they meet
# their last register directly.
set port_master BUFx4_ASAP7_75t_$::env(PRIMARY_VT)
set port_count 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "OUTPUT" || $net eq "NULL"} {
    continue
  }
  set driver NULL
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver eq "NULL" || [string match BUF* [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  lassign [$bterm getFirstPinLocation] found x y
  insert_buffer -net [$net getName] -buffer_cell $port_master -load_pins [get_ports [$bterm getName]] \
    -location [list [expr {$x / double($units)}] [expr {$y / double($units)}]] \
    -buffer_name eco_port_$port_count
  incr port_count
}
puts "eco: $port_count output ports buffered"

# Drive repair on the extracted slews
repair_design -slew_margin 10 -cap_margin 10

# Hold repair
# The margin covers the hold that a partition loses in flat timing.
# The repair takes the one free delay cell with the most delay for its
# area, so a level lists the cells that it may use (ECO_HOLD_CELLS).
set hold_cells [split [string trim $::env(ECO_HOLD_CELLS)]]
if {[llength $hold_cells] == 0} {
  error "eco: no hold cells given"
}
unset_dont_use $hold_cells
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN)

# Endpoints that the hold repair left
# The repair backs a hold buffer out whenever it raises the slew at the pin
# that drives it, however little. On an input path whose only cells are the
# input buffer and the flop, every place for the buffer is such a pin, so
# the pass's u_order.write_seed stayed at -9.0 ps at fast_early (RSZ-0064).
# Each endpoint still under the margin gets delay cells of the first hold
# cell straight ahead of it, one at a time, while its setup slack stays
# above ECO_ENDPOINT_SETUP_FLOOR ps.
set endpoint_cells 0
set endpoint_names {}
foreach path_end [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 \
                    -slack_max [expr {$::env(ECO_HOLD_MARGIN) - 0.05}]] {
  lappend endpoint_names [get_full_name [get_property $path_end endpoint]]
}
foreach endpoint_name $endpoint_names {
  set pin [get_pins -quiet $endpoint_name]
  set bterm NULL
  if {$pin eq ""} {
    set pin [get_ports $endpoint_name]
    set bterm [$block findBTerm $endpoint_name]
  }
  set start_slack [get_property $pin slack_min]
  set count 0
  while {[get_property $pin slack_min] < $::env(ECO_HOLD_MARGIN)} {
    if {$count == 4 || [get_property $pin slack_max] < $::env(ECO_ENDPOINT_SETUP_FLOOR)} {
      puts [format "eco: %s left at %.1f ps of hold after %d cells" $endpoint_name [get_property $pin slack_min] $count]
      break
    }
    if {$bterm eq "NULL"} {
      set iterm [sta::sta_to_db_pin $pin]
      set net_name [[$iterm getNet] getName]
      lassign [[$iterm getInst] getLocation] x y
    } else {
      set net_name [[$bterm getNet] getName]
      lassign [$bterm getFirstPinLocation] found x y
    }
    set name "endpoint_hold_$endpoint_cells"
    insert_buffer -net $net_name -buffer_cell [lindex $hold_cells 0] -load_pins $pin \
      -location [list [expr {$x / double($units)}] [expr {$y / double($units)}]] \
      -buffer_name $name -net_name ${name}_net
    incr count
    incr endpoint_cells
  }
  if {$count > 0} {
    puts [format "eco: %s from %.1f to %.1f ps of hold with %d cells" $endpoint_name \
      $start_slack [get_property $pin slack_min] $count]
  }
}
puts "eco: $endpoint_cells delay cells at [llength $endpoint_names] endpoints under the hold margin"

# Partition pin budgets
# A level may name a file (ECO_BUDGET_FILE, written by scripts/budget_list.py
# from the flat reports) of partition pins whose side at this level takes
# less than the partition's hold budget, each with the delay in ps that it
# lacks. In round 1 the loads of each such pin at this level (for an input,
# the pin itself) get delay cells of the first hold cell ahead of them, one
# at a time, until the cells' own delay at the fast corner covers what the
# pin lacks. The cells' new nets have no parasitics yet, so each cell's
# delay is taken at its pins' load alone, which is less than it has routed.
# Earliest arrival at a pin, in ps
proc pin_arrival_min {pin} {
  set values {}
  foreach rf {rise fall} {
    set value [get_property $pin arrival_min_$rf]
    if {[string is double -strict $value] && ![string match -nocase *inf* $value]} {
      lappend values $value
    }
  }
  if {![llength $values]} {
    error "eco: [get_full_name $pin] has no early arrival"
  }
  return [tcl::mathfunc::min {*}$values]
}
set budget_entries {}
if {$eco_round == 1 && $::env(ECO_BUDGET_FILE) ne ""} {
  set channel [open $::env(ECO_BUDGET_FILE)]
  foreach line [split [read $channel] "\n"] {
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} {
      continue
    }
    if {[llength $line] != 2 || ![string is double -strict [lindex $line 1]]} {
      error "eco: $::env(ECO_BUDGET_FILE): cannot read '$line'"
    }
    lappend budget_entries $line
  }
  close $channel
  if {![llength $budget_entries]} {
    error "eco: $::env(ECO_BUDGET_FILE) lists no pin"
  }
}
set budget_cells 0
foreach entry $budget_entries {
  lassign $entry pin_name lacking
  lassign [split $pin_name /] inst_name term_name
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {[ \\[ ] \\]} $inst_name]]
  }
  set iterm [expr {$inst eq "NULL" ? "NULL" : [$inst findITerm $term_name]}]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "eco: budget pin $pin_name is not connected here"
  }
  if {[$iterm isOutputSignal]} {
    set loads {}
    foreach other [[$iterm getNet] getITerms] {
      if {[$other isInputSignal]} {
        lappend loads $other
      }
    }
  } else {
    set loads [list $iterm]
  }
  if {![llength $loads]} {
    error "eco: budget pin $pin_name has no load here"
  }
  lassign [[[lindex $loads 0] getInst] getLocation] x y
  set added 0.0
  set count 0
  while {$added < $lacking} {
    if {$count == 4} {
      error "eco: budget pin $pin_name still lacks delay after four cells"
    }
    set net_name [[[lindex $loads 0] getNet] getName]
    set name "budget_hold_$budget_cells"
    insert_buffer -net $net_name -buffer_cell [lindex $hold_cells 0] \
      -load_pins [lmap load $loads {sta::find_pin [iterm_name $load]}] \
      -location [list [expr {$x / double($units)}] [expr {$y / double($units)}]] \
      -buffer_name $name -net_name ${name}_net
    # The tool may append a number to the names given, so the new cell is
    # found as the loads' driver.
    set cell NULL
    foreach other [[[lindex $loads 0] getNet] getITerms] {
      if {[$other isOutputSignal]} {
        set cell [$other getInst]
      }
    }
    if {$cell eq "NULL" || [[$cell getMaster] getName] ne [lindex $hold_cells 0]} {
      error "eco: no delay cell was inserted ahead of $pin_name's loads"
    }
    set cell_name [$cell getName]
    set added [expr {$added + [pin_arrival_min [sta::find_pin $cell_name/Y]] - [pin_arrival_min [sta::find_pin $cell_name/A]]}]
    incr count
    incr budget_cells
  }
  puts [format "eco: %s lacks %.1f ps of its hold budget, %d cells add %.1f ps" $pin_name $lacking $count $added]
}
puts "eco: $budget_cells delay cells for [llength $budget_entries] partition pin budgets"
set_dont_use $hold_cells

detailed_placement
check_placement -verbose

# Touched nets
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $placed_before $name] && [dict get $placed_before $name] eq
      [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] $net
    }
  }
}
# Neighbours
# A new or moved cell that abuts an unchanged one can take the access points
# of that cell's pins on the facing side, and the incremental detailed route
# then stops with DRT-1231 on a net that it was not asked to route. With
# ECO_NEIGHBOUR_NETS = 1, the nets on such pins (within 0.3 um of the facing
# edge, in the same row, 0.11 um apart at most) are routed again too.
if {$::env(ECO_NEIGHBOUR_NETS)} {
  set bin_size [expr {2 * $units}]
  set bins [dict create]
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] ne "CORE"} {
      continue
    }
    set box [$inst getBBox]
    for {set bin [expr {[$box xMin] / $bin_size}]} {$bin <= [$box xMax] / $bin_size} {incr bin} {
      dict lappend bins "[$box yMin] $bin" $inst
    }
  }
  set changed {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[[$inst getMaster] getType] eq "CORE" && !([dict exists $placed_before $name] &&
        [dict get $placed_before $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]])} {
      lappend changed $inst
    }
  }
  set gap   [expr {int(0.11 * $units)}]
  set reach [expr {int(0.3 * $units)}]
  set neighbour_nets 0
  foreach inst $changed {
    set box [$inst getBBox]
    set seen {}
    for {set bin [expr {[$box xMin] / $bin_size - 1}]} {$bin <= [$box xMax] / $bin_size + 1} {incr bin} {
      if {![dict exists $bins "[$box yMin] $bin"]} {
        continue
      }
      foreach other [dict get $bins "[$box yMin] $bin"] {
        if {$other eq $inst || $other in $seen} {
          continue
        }
        lappend seen $other
        set other_box [$other getBBox]
        if {[$other_box xMax] <= [$box xMin] && [$box xMin] - [$other_box xMax] <= $gap} {
          # The neighbour stands to the left: its pins near its right edge
          set edge [$other_box xMax]
          set side right
        } elseif {[$other_box xMin] >= [$box xMax] && [$other_box xMin] - [$box xMax] <= $gap} {
          set edge [$other_box xMin]
          set side left
        } else {
          continue
        }
        foreach iterm [$other getITerms] {
          set net [$iterm getNet]
          if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [dict exists $touched [$net getName]]} {
            continue
          }
          set pin_box [$iterm getBBox]
          if {($side eq "right" && $edge - [$pin_box xMax] <= $reach) ||
              ($side eq "left" && [$pin_box xMin] - $edge <= $reach)} {
            dict set touched [$net getName] $net
            incr neighbour_nets
          }
        }
      }
    }
  }
  puts "eco: $neighbour_nets nets on pins beside [llength $changed] new or changed cells routed again"
}
foreach net [dict values $touched] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
# Pins named by a level or by an earlier attempt of this stage: their nets
# lose their wires as well. An incremental detailed route stopped with
# DRT-1231 (a pin without an access point) on nets that the ECO had not
# touched, and routed once such a net was routed again.
foreach pin_name [split [string trim $::env(ECO_REROUTE_PINS)]] {
  if {$pin_name eq ""} {
    continue
  }
  set cut       [string last / $pin_name]
  set inst_name [string range $pin_name 0 [expr {$cut - 1}]]
  set inst      [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {[ \\[ ] \\]} $inst_name]]
  }
  if {$cut < 1 || $inst eq "NULL"} {
    error "eco: no instance for the pin $pin_name"
  }
  set iterm [$inst findITerm [string range $pin_name [expr {$cut + 1}] end]]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "eco: no net on the pin $pin_name"
  }
  set net [$iterm getNet]
  dict set touched [$net getName] $net
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  puts "eco: [$net getName] on $pin_name routed again"
}
# Nets of the router's remaining markers
# The route stage's last markers lie in wiring that the ECO would otherwise
# keep: their signal nets lose their wires as well and are routed afresh.
set marker_report $reports/[expr {$eco_round == 1 ? "route" : "eco_route"}]_drc.rpt
if {![file exists $marker_report]} {
  error "eco: no marker report $marker_report"
}
set channel [open $marker_report]
set marker_text [read $channel]
close $channel
foreach {all name} [regexp -all -inline {net:(\S+)} $marker_text] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    set net [$block findNet [string map {\\ {}} $name]]
  }
  if {$net eq "NULL"} {
    error "eco: no net $name of the marker report"
  }
  if {[$net getSigType] in {POWER GROUND} || [dict exists $touched [$net getName]]} {
    continue
  }
  dict set touched [$net getName] $net
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  puts "eco: [$net getName] of a remaining marker routed again"
}
puts "eco: [dict size $touched] nets routed again"
global_route -end_incremental
set keepouts [unread_pin_keepouts]
detailed_route \
  -output_drc $reports/${out_stage}_route_drc.rpt \
  -droute_end_iter $::env(DROUTE_END_ITER) \
  -verbose 1
remove_keepouts $keepouts
write_db $level_dir/${out_stage}_route.odb
extract ${out_stage}_route
report_stage_summary ${out_stage}_route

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
report_tree $out_stage
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 \
  -scenes slow > $reports/${out_stage}_setup.txt
report_checks -path_delay min -group_path_count 20 -digits 1 -scenes fast > $reports/${out_stage}_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/${out_stage}_drv.txt
report_stage_summary $out_stage

write_db $level_dir/$out_stage.odb
