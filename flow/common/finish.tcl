# ----------------------------------------------------------------------------
# finish.tcl: fill, final database, netlist and parasitics
# ----------------------------------------------------------------------------
source flow/common/setup.tcl
source flow/common/clock_procs.tcl

read_db $level_dir/$::env(FINAL_INPUT).odb
set ::clock_tree_built 1
read_constraints
set reports $level_dir/reports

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
