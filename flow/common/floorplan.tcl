# ----------------------------------------------------------------------------
# floorplan.tcl: netlist to floorplan with scan flops and grid
# ----------------------------------------------------------------------------
source flow/common/setup.tcl

read_physical_views
read_verilog $level_dir/synth.v
link_design $top

# Outline and rows
initialize_floorplan -die_area $::env(DIE_AREA) -core_area $::env(CORE_AREA) -site asap7sc7p5t
source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl
read_constraints

# Macros
source flow/$level/floorplan.tcl

# Well taps
# The rows, and with them the cell rails, stop ROW_HALO from a macro's side.
# Cells keep 2 um from every macro edge: where the rows reach nearer, a hard
# blockage holds the rest of the band free but for the end caps at the rows'
# ends, and only the rails run through it to the next M5 strap.
set row_halo $::env(ROW_HALO)
tapcell -distance 25 -tapcell_master $::env(TAP_CELL_NAME) -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x $row_halo -halo_width_y 2
if {$row_halo < 2} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set band  [expr {int(round(2 * $units))}]
  set caps  {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $::env(TAP_CELL_NAME)} {
      lappend caps [$inst getBBox]
    }
  }
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    set y1  [expr {[$box yMin] - $band}]
    set y2  [expr {[$box yMax] + $band}]
    # The band on each side ends at the caps that stand in it.
    set west_x1 [expr {[$box xMin] - $band}]
    set west_x2 [$box xMin]
    set east_x1 [$box xMax]
    set east_x2 [expr {[$box xMax] + $band}]
    foreach cap $caps {
      if {[$cap yMax] <= $y1 || [$cap yMin] >= $y2} {
        continue
      }
      if {[$cap xMax] > $west_x1 && [$cap xMin] < [$box xMin]} {
        set west_x2 [expr {min($west_x2, [$cap xMin])}]
      }
      if {[$cap xMin] < $east_x2 && [$cap xMax] > [$box xMax]} {
        set east_x1 [expr {max($east_x1, [$cap xMax])}]
      }
    }
    if {$west_x2 > $west_x1} {
      odb::dbBlockage_create $block $west_x1 $y1 $west_x2 $y2
    }
    if {$east_x2 > $east_x1} {
      odb::dbBlockage_create $block $east_x1 $y1 $east_x2 $y2
    }
  }
}

# Tie cells
# Synthesis leaves one tie cell for all constants, and each load gets its own.
foreach {cell port} [concat $::env(TIELO_CELL_AND_PORT) $::env(TIEHI_CELL_AND_PORT)] {
  set tie_lib [get_name [get_property [lindex [get_lib_cells */$cell] 0] library]]
  repair_tie_fanout -separation 0 $tie_lib/$cell/$port
}

# Scan flops
source flow/common/scan.tcl

# Power grid
source $::env(PDN_TCL)
pdngen
foreach net {VDD VSS} {
  check_power_grid -net $net -floorplanning
}

report_design_area
write_db $level_dir/floorplan.odb
