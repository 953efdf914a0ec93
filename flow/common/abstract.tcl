# ----------------------------------------------------------------------------
# abstract.tcl: partition LEF and slow-corner Liberty for the top
# ----------------------------------------------------------------------------
source flow/common/setup.tcl

read_db $level_dir/place.odb
read_constraints
estimate_parasitics -placement

# The model is timed from the partition's own clock pin, so the top's share
# of the tree, which the constraints carry as source latency, is taken out.
set_clock_latency -source 0 [get_clocks core_clk]

file mkdir $level_dir/place_views
write_abstract_lef -bloat_occupied_layers $level_dir/place_views/$top.lef
write_timing_model -library_name ${top}_slow -cell_name $top $level_dir/place_views/${top}_slow.lib

# Clock pin arcs
# Before the partition's tree is built its clock is one unbuffered net, and
# the model's clock-tree arcs from it would shift every port arc by
# nanoseconds at the top. Those arcs are left out until the tree exists.
set model_file [open $level_dir/place_views/${top}_slow.lib r]
set lines [split [read $model_file] "\n"]
close $model_file
set kept   {}
set group  {}
set depth  0
foreach line $lines {
  if {$depth == 0 && [string trim $line] eq "timing() \{"} {
    set group [list $line]
    set depth 1
    continue
  }
  if {$depth > 0} {
    lappend group $line
    incr depth [expr {[regexp -all {\{} $line] - [regexp -all {\}} $line]}]
    if {$depth == 0 && ![string match "*_clock_tree_path*" [join $group]]} {
      lappend kept {*}$group
    }
    continue
  }
  lappend kept $line
}
set model_file [open $level_dir/place_views/${top}_slow.lib w]
puts -nonewline $model_file [join $kept "\n"]
close $model_file
