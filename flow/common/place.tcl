# ----------------------------------------------------------------------------
# place.tcl: repair and detailed placement at the slow corner
# ----------------------------------------------------------------------------
source flow/common/setup.tcl

read_db $level_dir/global_place.odb
read_constraints
estimate_parasitics -placement

# Repair
repair_design
repair_timing -setup -skip_last_gasp

# Legalization
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement
foreach net {VDD VSS} {
  check_power_grid -net $net
}

# Reports
set reports $level_dir/reports
report_checks -path_delay max -group_path_count 20 -fields {slew cap fanout} -digits 1 \
  > $reports/place_setup.txt
report_checks -path_delay min -group_path_count 20 -digits 1 > $reports/place_hold.txt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/place_drv.txt

set block        [ord::get_db_block]
set core         [$block getCoreArea]
set core_area    [expr {[$core dx] * [$core dy] / 1e6}]
set cell_area    0.0
set macro_area   0.0
set cells        0
set vt_count     [dict create L 0 R 0 SL 0]
set flop_count   [dict create plain 0 scan 0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area   [expr {[$master getWidth] * [$master getHeight] / 1e6}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {[$master getType] ne "CORE"} {
    continue
  }
  incr cells
  if {[regexp {_ASAP7_75t_(SL|L|R)$} [$master getName] -> vt]} {
    dict incr vt_count $vt
  }
  if {[string match SDF* [$master getName]]} {
    dict incr flop_count scan
  } elseif {[string match DFF* [$master getName]]} {
    dict incr flop_count plain
  }
}

set summary [open $reports/place_summary.txt w]
puts $summary [format "level            %s" $level]
puts $summary [format "setup wns ps     %.1f" [worst_slack -max]]
puts $summary [format "setup tns ps     %.1f" [total_negative_slack -max]]
puts $summary [format "hold wns ps      %.1f" [worst_slack -min]]
set check_file [open $level_dir/reports/global_place_checks.txt]
set check_failures [llength [split [string trim [read $check_file]] "\n"]]
close $check_file
puts $summary [format "check failures   %d" $check_failures]
puts $summary [format "cells            %d" $cells]
puts $summary [format "flops scan/plain %d / %d" [dict get $flop_count scan] [dict get $flop_count plain]]
puts $summary [format "vt L/R/SL pct    %.1f / %.1f / %.1f" \
  [expr {100.0 * [dict get $vt_count L] / $cells}] \
  [expr {100.0 * [dict get $vt_count R] / $cells}] \
  [expr {100.0 * [dict get $vt_count SL] / $cells}]]
puts $summary [format "cell area um2    %.1f" $cell_area]
puts $summary [format "macro area um2   %.1f" $macro_area]
puts $summary [format "core area um2    %.1f" $core_area]
puts $summary [format "utilization pct  %.1f" [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
close $summary

write_db $level_dir/place.odb
write_def $level_dir/place.def
