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

# Placement
PIN_LAYERS_H     = M4
PIN_LAYERS_V     = M5
PLACE_DENSITY    = 0.60
IMAGE_RESOLUTION = 0.2

# ECO
# The repairs' incremental detailed route stopped twice at its third
# iteration with DRT-1231 (no access point for
# u_store.g_copy[0].held[109]$_DFF_P_/SE), so the pass takes the swaps alone.
ECO_TCL          = flow/common/eco_swap.tcl
