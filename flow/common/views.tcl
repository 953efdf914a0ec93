# ----------------------------------------------------------------------------
# views.tcl: partition LEF and one corner's Liberty from the routed database
# ----------------------------------------------------------------------------
source flow/common/setup.tcl

set corner $::env(STAGE_CORNERS)
read_db $level_dir/final.odb
set ::clock_tree_built 1
read_constraints
read_spef $level_dir/final.spef

# The model is timed from the partition's own clock pin, so the top's share
# of the tree, which the constraints carry as source latency, is taken out.
set_clock_latency -source 0 [get_clocks core_clk]

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $level_dir/$top.lef
}
write_timing_model -library_name ${top}_$corner -cell_name $top $level_dir/${top}_$corner.lib
