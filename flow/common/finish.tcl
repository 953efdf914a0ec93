# ----------------------------------------------------------------------------
# finish.tcl: fill, final database, netlist and parasitics
# ----------------------------------------------------------------------------
source flow/common/setup.tcl
source flow/common/clock_procs.tcl

read_db $level_dir/$::env(FINAL_INPUT).odb
set ::clock_tree_built 1
read_constraints
set reports $level_dir/reports

# Drive swaps
# The ECO's drive repair left two inverters on the top over the 320 ps
# slew limit at SS (sign-off electrical), unchanged by its second round, and
# on the frame of the eighth pass three hold buffers and the inputs that
# they drive. The driver of a pin still over its limit on the ECO's own
# extraction moves to the next faster threshold-voltage flavour, which
# keeps its outline and pins, so that no wire changes; twice at most. A
# violator that no pin of the netlist names stops the stage.
foreach corner $stage_corners {
  read_spef -corner $corner $level_dir/$::env(FINAL_INPUT)_route.spef
}
set faster [dict create R L L SL]
proc slew_driver {pin_name} {
  set pin [get_pins -quiet $pin_name]
  if {$pin eq ""} {
    set pin [get_pins -quiet [string map {[ \\[ ] \\]} $pin_name]]
  }
  if {[llength $pin] != 1} {
    error "finish: no pin for the slew violator $pin_name"
  }
  set iterm [sta::sta_to_db_pin $pin]
  if {[$iterm isOutputSignal]} {
    return [$iterm getInst]
  }
  set net [$iterm getNet]
  if {$net ne "NULL"} {
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        return [$other getInst]
      }
    }
  }
  return ""
}
for {set round 1} {$round <= 2} {incr round} {
  with_output_to_variable report {
    report_check_types -max_slew -violators
  }
  set swapped [dict create]
  foreach {all pin_name} [regexp -all -line -inline {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $report] {
    set inst [slew_driver $pin_name]
    if {$inst eq ""} {
      puts "finish: $pin_name is over its slew limit and no cell drives it"
      continue
    }
    if {[dict exists $swapped [$inst getName]]} {
      continue
    }
    if {![regexp {^(.*_ASAP7_75t_)(R|L|SL)$} [[$inst getMaster] getName] -> stem flavour] ||
        ![dict exists $faster $flavour]} {
      puts "finish: $pin_name is over its slew limit and its driver [$inst getName] has no faster flavour"
      continue
    }
    $inst swapMaster [[ord::get_db] findMaster $stem[dict get $faster $flavour]]
    puts "finish: $pin_name over its slew limit, its driver [$inst getName] now $stem[dict get $faster $flavour]"
    dict set swapped [$inst getName] 1
  }
  if {[dict size $swapped] == 0} {
    break
  }
}

# Fill
# Plain fillers only, since decap cells placed after routing can break the
# spacing to wires already drawn. Each gap takes fillers of its neighbours'
# threshold voltage.
#
# Where the rows reach nearer an SRAM than 2 um (ROW_HALO), the hard
# blockages that kept cells out of that band go first, so that the fill
# closes each row's n-well up to the cap at its end; left open, the wells
# between two bands reached no tap.
if {$::env(ROW_HALO) < 2} {
  foreach blockage [[ord::get_db_block] getBlockages] {
    odb::dbBlockage_destroy $blockage
  }
}
set fillers {}
foreach vt {L R SL} {
  lappend fillers FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement $fillers
global_connect
check_placement -verbose

write_db $level_dir/final.odb
write_def $level_dir/final.def
write_verilog -remove_cells {FILLER* TAPCELL*} $level_dir/final.v

# Parasitics and timing
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $level_dir/final.spef

# The extraction is not annotated on its own, so the reports read it back,
# into each corner on its own: read once, it left the fast corner on the
# slow corner's wires.
foreach corner $stage_corners {
  read_spef -corner $corner $level_dir/final.spef
}
report_tree "final"
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 \
  -scenes slow > $reports/final_setup.txt
report_checks -path_delay min -group_path_count 20 -digits 1 -scenes fast > $reports/final_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/final_drv.txt
report_stage_summary final
