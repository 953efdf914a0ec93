# ----------------------------------------------------------------------------
# route.tcl: detailed route
# ----------------------------------------------------------------------------
source flow/common/setup.tcl
source flow/common/unread_pins.tcl

read_db $level_dir/grt.odb
read_constraints
set reports $level_dir/reports

# The guides come from a fresh global route of the repaired placement.
set_global_routing_layer_adjustment M2-$::env(MAX_LAYER) 0.25
set_global_routing_layer_adjustment M2 0.5
global_route -congestion_iterations 50 -guide_file $level_dir/route.guide

set keepouts [unread_pin_keepouts]
detailed_route \
  -output_drc $reports/route_drc.rpt \
  -droute_end_iter $::env(DROUTE_END_ITER) \
  -verbose 1
remove_keepouts $keepouts

write_db $level_dir/route.odb
