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
tapcell -distance 25 -tapcell_master $::env(TAP_CELL_NAME) -endcap_master $::env(TAP_CELL_NAME) \
  -halo_width_x 2 -halo_width_y 2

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
