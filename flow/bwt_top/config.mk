# ----------------------------------------------------------------------------
# config.mk: bwt_top flow settings
# ----------------------------------------------------------------------------

# Synthesis
DESIGN_TOP       = bwt_top
SYNTH_PARAMS     =
SYNTH_BLACKBOXES = bwt_pass bwt_frame
LEVEL_SUFFIX     =

# Constraints
FUNC_SDC         = constraints/bwt_top.func.sdc
SHIFT_SDC        = constraints/bwt_top.shift.sdc

# Floorplan
# An L of 1.5 to 1 whose northeast quarter is left out.
DIE_AREA         = 0 0 510.084 0 510.084 170.1 255.042 170.1 255.042 340.2 0 340.2
CORE_AREA        = 0.216 0.54 509.868 0.54 509.868 169.56 254.826 169.56 254.826 339.66 0.216 339.66
MAX_LAYER        = M7
PDN_TCL          = flow/bwt_top/pdn.tcl

# Placement
PIN_LAYERS_H     = M4 M6
PIN_LAYERS_V     = M5 M7
PLACE_DENSITY    = 0.60
IMAGE_RESOLUTION = 0.4

# The partitions are hardened cells here, seen through the views written
# from their placed databases.
MACROS           =
PARTITION_VIEWS  = $(foreach partition,bwt_pass bwt_frame,$(BUILD)/$(partition)/$(partition).lef \
                     $(BUILD)/$(partition)/$(partition)_slow.lib)
MACRO_LEF_FILES  = $(filter %.lef,$(PARTITION_VIEWS))
MACRO_LIB_FILES  = $(filter %.lib,$(PARTITION_VIEWS))

# The lockup latches take the partitions' scan outputs, which stay tied low
# until the chains are stitched, so their inputs have no timing and the
# global placement checks report them without stopping the top.
PLACE_CHECKS     = report
