# ----------------------------------------------------------------------------
# view_hold.tcl: top hold paths timed on the partitions' views
# ----------------------------------------------------------------------------

# Run in the top's stage environment at one corner. VIEW_HOLD_PINS names the
# endpoints, and VIEW_EARLY = 1 reads the partitions' fast_early views with
# the top's own coupling at its early bound, as the top's ECO does.
source flow/common/setup.tcl

if {![info exists ::env(VIEW_HOLD_PINS)] || [string trim $::env(VIEW_HOLD_PINS)] eq ""} {
  error "view-hold: VIEW_HOLD_PINS names no endpoint"
}
set early [expr {[info exists ::env(VIEW_EARLY)] && $::env(VIEW_EARLY)}]
if {$early && $stage_corners ne "fast"} {
  error "view-hold: the early bound is read at the fast corner alone"
}

read_db $level_dir/final.odb
set ::clock_tree_built 1
read_constraints
if {$early} {
  read_spef -coupling_reduction_factor 0 $level_dir/final.spef
} else {
  read_spef $level_dir/final.spef
}

foreach name $::env(VIEW_HOLD_PINS) {
  set pin [get_pins -quiet $name]
  if {![llength $pin]} {
    error "view-hold: no pin $name"
  }
  report_checks -to $pin -path_delay min -format full_clock_expanded -digits 1
}
