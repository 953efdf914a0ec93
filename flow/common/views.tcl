# ----------------------------------------------------------------------------
# views.tcl: partition LEF and one corner's Liberty from the routed database
# ----------------------------------------------------------------------------
source flow/common/setup.tcl

set corner $::env(STAGE_CORNERS)
read_db $level_dir/final.odb
set ::clock_tree_built 1
read_constraints
# With VIEW_EARLY = 1 the fast corner's view is written as fast_early, with
# every coupling capacitor taken at its early bound, a neighbour switching
# the same way (a factor of 0), where the other views ground it at a factor
# of 1 as sign-off does. On the pass's long port wires the top's hold read
# up to 15 ps less with it; the top's ECO repairs hold against it as a
# third corner.
set early [expr {[info exists ::env(VIEW_EARLY)] && $::env(VIEW_EARLY)}]
if {$early} {
  if {$corner ne "fast"} {
    error "views: the early view is of the fast corner, not $corner"
  }
  read_spef -coupling_reduction_factor 0 $level_dir/final.spef
  set corner fast_early
} else {
  read_spef $level_dir/final.spef
}

# The model is timed from the partition's own clock pin, so the top's share
# of the tree, which the constraints carry as source latency, is taken out.
set_clock_latency -source 0 [get_clocks core_clk]

if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $level_dir/$top.lef
}
write_timing_model -library_name ${top}_$corner -cell_name $top $level_dir/${top}_$corner.lib
