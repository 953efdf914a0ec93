# ----------------------------------------------------------------------------
# scan_enable_paths.tcl: worst scan_en paths of one level in shift
# ----------------------------------------------------------------------------

proc stop {message} {
  puts "scan-enable-paths: FAIL $message"
  exit 1
}

proc need_file {path} {
  if {![file exists $path]} {
    stop "$path does not exist"
  }
  return $path
}

# Inputs
set level   $::env(SCAN_LEVEL)
set corner  $::env(SCAN_CORNER)
set sdc     $::env(SCAN_SDC)
set reports $::env(SCAN_REPORTS)
file mkdir $reports

suppress_msg 1212 1140
foreach lib $::env(SCAN_LIBS) {
  read_liberty [need_file $lib]
}
read_verilog [need_file $::env(FLAT_BUILD)/$level/final.v]
if {![link_design $level]} {
  stop "$level does not link"
}
read_spef [need_file $::env(FLAT_BUILD)/$level/final.spef]

set ::clock_tree_built 1
source [need_file $sdc]

# Worst paths
# A session in which no path starts at scan_en fails.
puts "scan-enable-paths: $level, $corner corner, [file tail $sdc]"
set failed 0
foreach {side label} {max setup min hold} {
  set path_ends [find_timing_paths -from [get_ports scan_en] -path_delay $side -group_path_count 1 \
    -endpoint_path_count 1 -sort_by_slack]
  if {![llength $path_ends]} {
    puts "scan-enable-paths: FAIL no $label path starts at scan_en"
    set failed 1
    continue
  }
  set path_end [lindex $path_ends 0]
  set slack [format %.1f [get_property $path_end slack]]
  puts [format "scan-enable-paths: worst %-5s %8s ps  %s" $label $slack \
    [get_full_name [get_property $path_end endpoint]]]
  report_checks -from [get_ports scan_en] -path_delay $side -format full_clock_expanded \
    -fields {slew cap fanout} -digits 1 > $reports/scan_en_${label}.txt
  if {$slack < 0} {
    puts "scan-enable-paths: FAIL $label slack $slack ps"
    set failed 1
  }
}
if {$failed} {
  exit 1
}
puts "scan-enable-paths: PASS"
