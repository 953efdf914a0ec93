# ----------------------------------------------------------------------------
# cts.tcl: partition clock tree, window delay and repair
# ----------------------------------------------------------------------------
source flow/common/setup.tcl
source flow/common/clock_procs.tcl

read_db $level_dir/place.odb
read_constraints
set block [ord::get_db_block]

# Clock wires
# The tree routes on M5 and M6, whose resistance is far below the platform's
# clock estimate.
set ::clock_wire_layer M5
set_wire_rc -clock -layer M5

# SRAM clock pins
# The tree builder would put the macros on a tree of their own and clock them
# ahead of the flops, so their pins leave the clock net here and are hung on
# the register tree afterwards.
set sram_pins [detach_macro_clock_pins]

# Tree
set tree_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_L -buf_list $tree_buffers -sink_clustering_enable
repair_clock_nets

# Propagated timing
set ::clock_tree_built 1
read_constraints
estimate_parasitics -placement
report_tree "tree"

# Pin-to-sink window
# Every partition works to one sink target behind its clock pin, so that the
# top balances a single figure. The macros join the tree at that target, and
# the leaves are then trimmed to it: late ones get a stronger driver and
# early ones a delay chain. The target lies 10 ps above the window's centre
# because the chains can only add delay.
set source_latency 240.0
set sink_target    [expr {$source_latency + 280.0}]
attach_macro_clock_pins $sram_pins $sink_target
report_tree "macros"
balance_leaves $sink_target 6
detailed_placement
read_constraints
estimate_parasitics -placement
report_tree "window"

# Repair
# Hold is repaired at the fast corner with the test pins free, so the shift
# paths get their delay too.
repair_design
repair_timing -setup -skip_last_gasp
unset_dont_use {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
repair_timing -hold -hold_margin 10 -allow_setup_violations
set_dont_use {HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R}
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_tree "repaired"

# Reports
set reports $level_dir/reports
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 \
  -scenes slow > $reports/cts_setup.txt
report_checks -path_delay min -group_path_count 20 -digits 1 -scenes fast > $reports/cts_hold.txt
report_stage_summary cts

write_db $level_dir/cts.odb
