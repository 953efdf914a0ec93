# ----------------------------------------------------------------------------
# config.mk: bwt_pass flow settings
# ----------------------------------------------------------------------------

# Synthesis
DESIGN_TOP       = bwt_pass
SYNTH_PARAMS     = LANES=$(LANES)
SYNTH_BLACKBOXES =
LEVEL_SUFFIX     = $(if $(filter-out 2,$(LANES)),-lanes$(LANES))

# Constraints
FUNC_SDC         = constraints/bwt_pass.func.sdc
SHIFT_SDC        = constraints/bwt_pass.shift.sdc

# Floorplan
# The outline holds the scan netlist, the taps and the macros at 54% of the
# core, and the core keeps its edge rails inside the outline.
DIE_AREA         = 0 0 117.504 148.5
CORE_AREA        = 0.216 0.54 117.288 147.96
MAX_LAYER        = M6
PDN_TCL          = flow/common/partition_pdn.tcl
# The rows and their rails run to 1 um from each SRAM's side, so that those
# beside the g_bank[2] SRAMs reach the M5 straps 1.6 um from their edge.
ROW_HALO         = 1.0

# Placement
PIN_LAYERS_H     = M4
PIN_LAYERS_V     = M5
PLACE_DENSITY    = 0.60
IMAGE_RESOLUTION = 0.2


# Routing
# The route stage and the ECO left one M4 end-of-line keep-out marker
# between the wire of u_order.g_group[1].g_bank[3].u_ram.read_data[35] and
# the pin of read_data[31], an output of that SRAM that nothing reads, in
# every attempt up to a0716ee. The 160 unread SRAM outputs are now obstructed
# while both route, and route_fix stays for any marker that is left.
ROUTE_UNREAD_PIN_KEEPOUT = 1
ROUTE_FIX        = 1

# ECO
# Hold is repaired at fast_early too, with the level's own coupling at its
# early bound (a factor of 0). Timed that way alone at FF, the seventh
# pass's routed bwt_pass had 25 endpoints below 0 (worst -16.5 ps),
# the worst on write data into a block-store SRAM, and none with coupling
# grounded.
ECO_CORNERS      = slow fast fast_early
ECO_EARLY_OWN    = 1
# The ECO's incremental route stopped with DRT-1231 on this scan pin, which
# it had not touched, in the fourth and eighth passes (52 minutes each
# time); its net is routed afresh from the start.
ECO_REROUTE_PINS = u_bucket.entry\[684\]$$_DFF_P_/SI

# Thread counts of the runs of record (a0716ee): stages to the route at 8,
# the ECO, route_fix and finish at 14
STAGE_THREADS     = 8
THREADS_eco       = 14
THREADS_route_fix = 14
THREADS_final     = 14
