# ----------------------------------------------------------------------------
# config.mk: bwt_top flow settings
# ----------------------------------------------------------------------------

# Synthesis
DESIGN_TOP       = bwt_top
SYNTH_PARAMS     =
SYNTH_BLACKBOXES = bwt_pass bwt_frame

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
# from their routed databases. VIEWS=place reads the views of their placed
# databases instead, in a folder of its own, to try the top early.
VIEWS            ?= final
LEVEL_SUFFIX     = $(if $(filter place,$(VIEWS)),-placeviews)
VIEW_DIR         = $(if $(filter place,$(VIEWS)),/place_views)
MACROS           =
MACRO_LEF_FILES  = $(foreach partition,bwt_pass bwt_frame,$(BUILD)/$(partition)$(VIEW_DIR)/$(partition).lef)
MACRO_LIB_FILES  = $(foreach partition,bwt_pass bwt_frame,$(BUILD)/$(partition)$(VIEW_DIR)/$(partition)_slow.lib)
MACRO_FAST_LIB_FILES    = $(if $(VIEW_DIR),$(MACRO_LIB_FILES),$(foreach partition,bwt_pass bwt_frame,$(BUILD)/$(partition)/$(partition)_fast.lib))
MACRO_TYPICAL_LIB_FILES = $(if $(VIEW_DIR),$(MACRO_LIB_FILES),$(foreach partition,bwt_pass bwt_frame,$(BUILD)/$(partition)/$(partition)_typical.lib))
MACRO_FAST_EARLY_LIB_FILES = $(if $(VIEW_DIR),$(MACRO_LIB_FILES),$(foreach partition,bwt_pass bwt_frame,$(BUILD)/$(partition)/$(partition)_fast_early.lib))
PARTITION_VIEWS  = $(MACRO_LEF_FILES) $(MACRO_LIB_FILES)
PLACE_VIEWS      = $(MACRO_LIB_FILES)
PARTITION_GDS    = $(foreach partition,bwt_pass bwt_frame,$(BUILD)/$(partition)/final.gds)

# The lockup latches take the partitions' scan outputs, which stay tied low
# until the chains are stitched, so their inputs have no timing and the
# global placement checks report them without stopping the top.
PLACE_CHECKS     = report
CTS_TCL          = flow/bwt_top/cts.tcl
GRT_TCL          = flow/bwt_top/grt.tcl


# ECO
# The partition clock pins and the trees behind the top's clock gates are
# matched again on the routed top.
ECO_EDIT_TCL     = flow/bwt_top/eco_clock.tcl
# The top's hold misses are scan-shift paths of a few ps, which one HB2
# (18 ps, 0.073 um2) mends; with every delay cell free the repair puts an
# HB4 (34 ps, 0.102 um2) on each.
ECO_HOLD_CELLS   = HB2xp67_ASAP7_75t_R
# In the fourth pass the ECO's incremental route stopped twice with DRT-1231
# on pins of ingest-buffer flops that it had not touched.
ECO_NEIGHBOUR_NETS = 1
# One flop hung on an upper tree net had 64 ps of clock slew on the routed
# top, every other register under 40 ps.
ECO_CLOCK_SINK_SLEW = 50
# Flat timing of the fifth pass (7506375) put the top's side of u_frame/out_valid
# 27.5 ps over its 444 ps budget at SS, on the AND5x1 that drives 11.8 fF
# into response_data[1] (147 ps, slew 194 ps); an AND5x2 there takes 46 ps
# off that path on the routed top.
# On the release rebuild's top (fe8c769) flat timing at SS put the top's side
# of u_frame/in_ready 16.6 ps and of u_frame/out_valid 11.8 ps over that
# budget. in_ready pops the 24-entry ingest buffer: behind an AO21x2 (19
# loads) two BUFx5 drive 30 and 51 fF of select lines with slews of 87 and
# 142 ps, and the second one's wire takes 38 to 64 ps more; a BUFx10 and a
# BUFx12f there sharpen both edges. out_valid enters the top through an
# INVx1 that takes a 169 ps edge into 7.5 fF (76 ps, slew 118 ps), and after
# the AND5x2 a BUFx2 drives 13.2 fF (65 ps): an INVx3 and a BUFx4f.
ECO_RESIZE       = _14708_ AND5x2_ASAP7_75t_R \
                   place2689 BUFx10_ASAP7_75t_L place2688 BUFx12f_ASAP7_75t_L \
                   _11148_ INVx3_ASAP7_75t_SL place2679 BUFx4f_ASAP7_75t_L
# Partition output pins whose side at the top takes less than their hold
# budget plus 2 ps in flat timing get delay cells ahead of their loads. The
# file is written by scripts/budget_list.py (make budget-list): 35 pins from
# the fifth pass (7506375), short of the bound itself, and ten more from the
# sixth (5ad61c1), within 2 ps of it or, one, 0.1 ps short.
ECO_BUDGET_FILE  = flow/bwt_top/eco_budget.txt
# A second round mends what the first round's routing left: on the fourth
# pass's top, two inverters into u_pass0 over the slew limit and two
# ingest-buffer shift paths at -2.9 and -0.7 ps of hold at FF.
ECO_FIX          = 1
# Both rounds also repair hold at fast_early, the fast corner with the
# partitions' views written with coupling at its early bound. On the sixth
# pass's top (5ad61c1) those views read 36 hold misses at FF, worst -15.3 ps,
# all link-station flops behind the pass's output wires of up to 91 um,
# which grounded coupling hides. The top's own nets are read in that corner
# with coupling at the same bound (a factor of 0), as the partitions' are:
# flat at that bound, the top of the ninth pass read -12.0 ps at FF on its own
# input paths (s_axis_tdata into the ingest buffer's input register), which
# its ECO with its own coupling grounded did not see.
ECO_CORNERS      = slow fast fast_early
ECO_EARLY_OWN    = 1
# Round 2 of the fifth and sixth passes stopped with DRT-1231 on this flop's
# D pin, which it had not touched, and was clean on the retry with its net
# rerouted (26 minutes each time); the round routes it afresh from the start.
# On the release rebuild's top (fe8c769) round 1 stopped so on another
# ingest-buffer flop and round 2 on a link-station flop's scan enable, both
# clean on the retry with their nets rerouted (47 and 17 minutes lost): each
# round now routes them afresh from the start.
ECO_REROUTE_PINS = u_ingest_buffer.g_ring\[9\].entry\[7\]$$_DFF_P_/D
ECO_FIX_REROUTE_PINS = u_ingest_buffer.g_ring\[0\].entry\[46\]$$_DFF_P_/D \
                       frame_up\[124\]$$_DFF_P_/SE

# Thread counts of the runs of record (T-9): stages to the route at 10, both
# ECO rounds and finish at 7
STAGE_THREADS     = 10
THREADS_eco       = 7
THREADS_eco_fix   = 7
THREADS_final     = 7
