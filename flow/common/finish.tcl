# ----------------------------------------------------------------------------
# finish.tcl: fill, final database, netlist and parasitics
# ----------------------------------------------------------------------------
source flow/common/setup.tcl
source flow/common/clock_procs.tcl

read_db $level_dir/route.odb
set ::clock_tree_built 1
read_constraints
set reports $level_dir/reports

# Fill
# Plain fillers only, since decap cells placed after routing can break the
# spacing to wires already drawn.
filler_placement "FILLER_ASAP7_75t_$::env(PRIMARY_VT) FILLERxp5_ASAP7_75t_$::env(PRIMARY_VT)"
global_connect
check_placement -verbose

write_db $level_dir/final.odb
write_def $level_dir/final.def
write_verilog -remove_cells {FILLER* TAPCELL*} $level_dir/final.v

# Parasitics and timing
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $level_dir/final.spef
report_tree "final"
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 \
  -scenes slow > $reports/final_setup.txt
report_checks -path_delay min -group_path_count 20 -digits 1 -scenes fast > $reports/final_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/final_drv.txt
report_stage_summary final
