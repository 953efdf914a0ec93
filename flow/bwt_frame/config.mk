# ----------------------------------------------------------------------------
# config.mk: bwt_frame flow settings
# ----------------------------------------------------------------------------

# Synthesis
DESIGN_TOP       = bwt_frame
SYNTH_PARAMS     =
SYNTH_BLACKBOXES =
LEVEL_SUFFIX     =

# Constraints
FUNC_SDC         = constraints/bwt_frame.func.sdc
SHIFT_SDC        = constraints/bwt_frame.shift.sdc

# Floorplan
# The outline holds the scan netlist, the taps and the macros at 54% of the
# core, and the core keeps its edge rails inside the outline.
DIE_AREA         = 0 0 108.054 159.84
CORE_AREA        = 0.216 0.54 107.838 159.3
MAX_LAYER        = M6
PDN_TCL          = flow/common/partition_pdn.tcl

# Placement
PIN_LAYERS_H     = M4
PIN_LAYERS_V     = M5
PLACE_DENSITY    = 0.60
IMAGE_RESOLUTION = 0.2

# ECO
# Hold is repaired at fast_early too, with the level's own coupling at its
# early bound (a factor of 0). Timed that way alone at FF, the seventh
# pass's routed bwt_frame had 92 endpoints below 0 (worst -11.7 ps),
# the worst on write data into a block-store SRAM, and none with coupling
# grounded.
ECO_CORNERS      = slow fast fast_early
ECO_EARLY_OWN    = 1

# Thread counts of the runs of record (49d7c22): stages to the route at 7,
# the ECO and finish at 14
STAGE_THREADS     = 7
THREADS_eco       = 14
THREADS_final     = 14
