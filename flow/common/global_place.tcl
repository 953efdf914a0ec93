# ----------------------------------------------------------------------------
# global_place.tcl: pin placement, global placement and its checks
# ----------------------------------------------------------------------------
source flow/common/setup.tcl

read_db $level_dir/floorplan.odb
tee -quiet -variable sdc_messages {read_constraints}
lassign [die_size] die_width die_height
set density $::env(PLACE_DENSITY)

# Synthesis buffers and port buffers
# Removing the synthesis buffers can leave two output ports of equal value on
# one net, which a written netlist shows as two drivers. Every port then gets
# a buffer of its own.
remove_buffers
buffer_ports

# Pins
# A first placement without pins gives the pin placer the cells' positions.
global_placement -skip_io -density $density
source flow/$level/pins.tcl
set unplaced_pins 0
foreach bterm [[ord::get_db_block] getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND} && [$bterm getFirstPinPlacementStatus] eq "NONE"} {
    incr unplaced_pins
  }
}
if {$unplaced_pins > 0} {
  place_pins -hor_layers $::env(PIN_LAYERS_H) -ver_layers $::env(PIN_LAYERS_V) -min_distance 2 \
    -min_distance_in_tracks
}

# Global placement
global_placement -timing_driven -routability_driven -density $density

# Scan chains
# The unstitched placement is kept, so a change of the stitching restarts here.
write_db $level_dir/global_place_unstitched.odb
source flow/common/stitch.tcl
global_connect
estimate_parasitics -placement

# Constraint checks
set failures {}

set unmatched [regexp -all -line {^\[WARNING STA-\d+\].*not found} $sdc_messages]
if {$unmatched > 0} {
  puts $sdc_messages
  lappend failures "$unmatched constraints match nothing"
}

# check_setup also lists endpoints that only a set_max_delay bounds, such as
# the first stages of the reset synchronizers, so an endpoint counts as
# unconstrained only when it has no slack at all.
tee -quiet -variable setup_messages {check_setup -verbose -unconstrained_endpoints}
set unconstrained {}
foreach line [split $setup_messages "\n"] {
  set pin [string trim $line]
  if {[string match "  *" $line] && [get_property [get_pins $pin] slack_max] eq "INF"} {
    lappend unconstrained $pin
  }
}
if {[llength $unconstrained] > 0} {
  puts "unconstrained endpoints:\n  [join $unconstrained "\n  "]"
  lappend failures "[llength $unconstrained] unconstrained endpoints"
}

# Macro checks
set block     [ord::get_db_block]
set core      [$block getCoreArea]
set grid      [[ord::get_db_tech] getManufacturingGrid]
set macros    {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach inst $macros {
  set name  [$inst getName]
  set box   [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
    lappend failures "$name is not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
      || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    lappend failures "$name lies outside the core"
  }
  if {[$box xMin] % $grid != 0 || [$box yMin] % $grid != 0} {
    lappend failures "$name is off the manufacturing grid"
  }
  foreach other $macros {
    if {$other eq $inst} {
      continue
    }
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
        && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      lappend failures "$name overlaps [$other getName]"
    }
  }
}

# Supply checks
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      lappend failures "[$inst getName]/[[$iterm getMTerm] getName] has no supply"
    }
  }
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning} message]} {
    lappend failures "$net grid: $message"
  }
}

write_db $level_dir/global_place.odb
write_verilog $level_dir/global_place.v

set check_report [open $level_dir/reports/global_place_checks.txt w]
foreach failure $failures {
  puts $check_report $failure
}
close $check_report
foreach failure [lrange $failures 0 49] {
  puts "global_place: FAIL $failure"
}
if {[llength $failures] > 0 && $::env(PLACE_CHECKS) eq "fail"} {
  error "global_place: [llength $failures] check failures"
}
puts "global_place: constraints, macros and supplies checked, [llength $failures] failures"
