# ----------------------------------------------------------------------------
# early_hold.tcl: a partition's hold at FF with its coupling at the early bound
# ----------------------------------------------------------------------------
# Reads the level's final database and parasitics with every coupling
# capacitor at a factor of 0 (a neighbour switching the same way), the fast
# corner alone and the test pins free, so that both modes' paths are timed
# (but not those that test_mode launches, below),
# and prints the worst hold slack, the number of endpoints below 0 and the
# worst of them. A figure, not a check: sign-off grounds coupling at a factor
# of 1 and times no crosstalk.
#   make script LEVEL=bwt_pass SCRIPT=scripts/early_hold.tcl \
#     STAGE_CORNERS=fast SDC_FREE_TEST_PINS=1
source flow/common/setup.tcl

if {$stage_corners ne "fast"} {
  error "early_hold: run with STAGE_CORNERS=fast, not $stage_corners"
}
set spef $level_dir/final.spef
if {![file exists $spef]} {
  error "early_hold: no parasitics $spef"
}
read_db $level_dir/final.odb
set ::clock_tree_built 1
read_constraints
# Paths launched by test_mode are left out, as in the ECO (flow/common/eco.tcl,
# 'Hold from test_mode'): both modes' sign-off constraints hold test_mode
# constant by case analysis, so sign-off times no path that it launches.
if {[llength [get_ports -quiet test_mode]] == 1} {
  set_false_path -hold -from [get_ports test_mode]
}
read_spef -coupling_reduction_factor 0 $spef

# The paths are read before any other timing query, which would free them.
set worst [worst_slack -min]
if {$worst eq "" || $worst > 1e20} {
  error "early_hold: no hold path was timed"
}
set ends [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]
set lines {}
foreach path_end [lrange $ends 0 9] {
  lappend lines [format "early_hold:   %.1f ps %s" [get_property $path_end slack] \
    [get_full_name [get_property $path_end endpoint]]]
}
puts [format "early_hold: %s worst hold %.1f ps at FF, %d endpoints below 0" $level $worst [llength $ends]]
puts [join $lines \n]
