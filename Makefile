# ----------------------------------------------------------------------------
# Makefile: Gangneung-BWT implementation flow
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Tools and kit
# ----------------------------------------------------------------------------
FLOW_HOME      ?= /opt/orfs/flow
PLATFORM_DIR   := $(FLOW_HOME)/platforms/asap7
YOSYS          ?= yosys
OPENROAD       ?= openroad
THREADS        ?= 4

BUILD          := build
LEVELS         := bwt_pass bwt_frame bwt_top
PARTITIONS     := bwt_pass bwt_frame

SHELL          := /bin/bash
.SHELLFLAGS    := -o pipefail -ec

# ----------------------------------------------------------------------------
# Synthesis settings
# ----------------------------------------------------------------------------
LANES          ?= 2
ASAP7_USE_VT   ?= LVT RVT SLVT
DONT_USE_CELLS ?= *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*
ABC_SCRIPT     ?= $(FLOW_HOME)/scripts/abc_speed.script
ABC_CLOCK_PS   ?= 888
ABC_LOAD_FF    ?= 3.898
CORNER         ?= WC

# Every stage up to placement reads the slow corner's views.
LIB_CORNER     := $(if $(filter BC,$(CORNER)),FF,$(if $(filter TC,$(CORNER)),TT,SS))
VT_TAGS        := $(patsubst %VT,%,$(ASAP7_USE_VT))
PRIMARY_VT     := $(firstword $(VT_TAGS))
LIB_DIR        := $(BUILD)/lib
LIB_FILES      := $(foreach vt,$(ASAP7_USE_VT),\
                    $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_$(LIB_CORNER)_nldm_211120.lib \
                    $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_$(LIB_CORNER)_nldm_220122.lib \
                    $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_$(LIB_CORNER)_nldm_211120.lib \
                    $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_$(LIB_CORNER)_nldm_211120.lib \
                    $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_$(LIB_CORNER)_nldm_220123.lib)
FAST_LIB_FILES := $(foreach vt,$(ASAP7_USE_VT),\
                    $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_FF_nldm_211120.lib \
                    $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_FF_nldm_220122.lib \
                    $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_FF_nldm_211120.lib \
                    $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_FF_nldm_211120.lib \
                    $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_FF_nldm_220123.lib)
TYPICAL_LIB_FILES := $(foreach vt,$(ASAP7_USE_VT),\
                    $(LIB_DIR)/asap7sc7p5t_AO_$(vt)_TT_nldm_211120.lib \
                    $(LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_TT_nldm_220122.lib \
                    $(LIB_DIR)/asap7sc7p5t_OA_$(vt)_TT_nldm_211120.lib \
                    $(LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_TT_nldm_211120.lib \
                    $(LIB_DIR)/asap7sc7p5t_SEQ_$(vt)_TT_nldm_220123.lib)
DFF_LIB_FILE   := $(LIB_DIR)/asap7sc7p5t_SEQ_$(firstword $(ASAP7_USE_VT))_$(LIB_CORNER)_nldm_220123.lib
SRAMS          := fakeram_256x128 fakeregfile_128x64 fakeram7_256x32
MACROS          = $(SRAMS)
MACRO_LIB_FILES = $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
MACRO_FAST_LIB_FILES    = $(MACRO_LIB_FILES)
MACRO_TYPICAL_LIB_FILES = $(MACRO_LIB_FILES)
MACRO_FAST_EARLY_LIB_FILES = $(MACRO_FAST_LIB_FILES)
SYNTH_MACRO_LIB_FILES := $(foreach macro,$(SRAMS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
TECH_LEF       := $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef
SC_LEF_FILES   := $(foreach vt,$(VT_TAGS),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
MACRO_LEF_FILES = $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)

TIEHI_CELL_AND_PORT    := TIEHIx1_ASAP7_75t_$(PRIMARY_VT) H
TIELO_CELL_AND_PORT    := TIELOx1_ASAP7_75t_$(PRIMARY_VT) L
MIN_BUF_CELL_AND_PORTS := BUFx2_ASAP7_75t_$(PRIMARY_VT) A Y
ABC_DRIVER_CELL        := BUFx2_ASAP7_75t_$(PRIMARY_VT)
TAP_CELL_NAME          := TAPCELL_ASAP7_75t_$(PRIMARY_VT)

RTL_FILES       = $(sort $(wildcard rtl/*.sv))
FLOORPLAN_TCL   = flow/common/setup.tcl flow/common/floorplan.tcl flow/common/scan.tcl $(PDN_TCL)

export FLOW_HOME PLATFORM_DIR THREADS LIB_FILES FAST_LIB_FILES TYPICAL_LIB_FILES DFF_LIB_FILE MACRO_LIB_FILES DONT_USE_CELLS
export ABC_SCRIPT ABC_CLOCK_PS ABC_LOAD_FF ABC_DRIVER_CELL TIEHI_CELL_AND_PORT
export TIELO_CELL_AND_PORT MIN_BUF_CELL_AND_PORTS TAP_CELL_NAME TECH_LEF SC_LEF_FILES
export MACRO_LEF_FILES RTL_FILES PRIMARY_VT SYNTH_MACRO_LIB_FILES MACRO_FAST_LIB_FILES
export MACRO_TYPICAL_LIB_FILES MACRO_FAST_EARLY_LIB_FILES

# An input list holds the hash of every input file and the settings of a
# stage. It is rewritten only when that content changes, so a stage is redone
# on content and never on file dates.
define input_list
	@mkdir -p $(@D) $(LOG_DIR)
	@new=$@.new.$$$$; { echo "$(2)"; sha256sum $(1); } > $$new && \
	 if cmp -s $$new $@; then rm $$new; else mv $$new $@; fi
endef

# ----------------------------------------------------------------------------
# Level settings
# ----------------------------------------------------------------------------
ifdef LEVEL
include flow/$(LEVEL)/config.mk

LEVEL_DIR      := $(BUILD)/$(LEVEL)$(LEVEL_SUFFIX)
LOG_DIR        := $(LEVEL_DIR)/logs
RUN_OPENROAD    = $(OPENROAD) -no_init -no_splash -exit -threads $(THREADS)

export LEVEL LEVEL_DIR DESIGN_TOP SYNTH_PARAMS SYNTH_BLACKBOXES FUNC_SDC SHIFT_SDC

# Placement times functional mode, with the constraints' case analysis on
# scan_en and test_mode. The stages that repair hold will set
# SDC_FREE_TEST_PINS, which leaves both pins free for the shift paths.
#
# The global placement checks stop the flow unless PLACE_CHECKS is report.
PLACE_CHECKS   ?= fail

# The rows and cell rails stop this far from a macro's side, in um.
ROW_HALO       ?= 2

export DIE_AREA CORE_AREA PLACE_CHECKS MAX_LAYER PLACE_DENSITY PDN_TCL PIN_LAYERS_H PIN_LAYERS_V
export ROW_HALO
export IMAGE_RESOLUTION

define run_logged
	@echo "[$(LEVEL)] $(1)"
	@start=$$(date +%s); \
	$(2) > $(LOG_DIR)/$(1).log 2>&1 || { tail -40 $(LOG_DIR)/$(1).log; exit 1; }; \
	echo "$(1) $$(( $$(date +%s) - start )) s" >> $(LOG_DIR)/times.txt
endef

SYNTH_SETTINGS := $(DESIGN_TOP) $(SYNTH_PARAMS) $(SYNTH_BLACKBOXES) $(ASAP7_USE_VT) \
                  $(DONT_USE_CELLS) $(ABC_SCRIPT) $(ABC_CLOCK_PS) $(ABC_LOAD_FF)

$(LEVEL_DIR)/synth.inputs: FORCE | $(LIB_FILES)
	$(call input_list,$(RTL_FILES) flow/common/synth.tcl $(LIB_FILES),$(SYNTH_SETTINGS))

$(LEVEL_DIR)/synth.v: $(LEVEL_DIR)/synth.inputs
	$(call run_logged,synth,$(YOSYS) -c flow/common/synth.tcl)
	@grep -E "Number of cells|Chip area" $(LEVEL_DIR)/synth_stat.txt | tail -2

$(LEVEL_DIR)/floorplan.inputs: $(LEVEL_DIR)/synth.v FORCE
	$(call input_list,$< flow/$(LEVEL)/floorplan.tcl $(FLOORPLAN_TCL) $(FUNC_SDC) $(PARTITION_VIEWS),$(DIE_AREA) $(CORE_AREA) $(MAX_LAYER) $(ROW_HALO))

$(LEVEL_DIR)/floorplan.odb: $(LEVEL_DIR)/floorplan.inputs
	$(call run_logged,floorplan,$(RUN_OPENROAD) flow/common/floorplan.tcl)

$(LEVEL_DIR)/global_place.inputs: $(LEVEL_DIR)/floorplan.odb FORCE
	$(call input_list,$< flow/$(LEVEL)/pins.tcl flow/common/setup.tcl flow/common/global_place.tcl flow/common/stitch.tcl $(FUNC_SDC) $(PLACE_VIEWS),$(PLACE_DENSITY) $(PIN_LAYERS_H) $(PIN_LAYERS_V))

$(LEVEL_DIR)/global_place.odb: $(LEVEL_DIR)/global_place.inputs
	$(call run_logged,global_place,$(RUN_OPENROAD) flow/common/global_place.tcl)

$(LEVEL_DIR)/place.inputs: $(LEVEL_DIR)/global_place.odb FORCE
	$(call input_list,$< flow/common/setup.tcl flow/common/place.tcl $(FUNC_SDC) $(PLACE_VIEWS),)

$(LEVEL_DIR)/place.odb: $(LEVEL_DIR)/place.inputs
	$(call run_logged,place,$(RUN_OPENROAD) flow/common/place.tcl)
	@cat $(LEVEL_DIR)/reports/place_summary.txt

$(LEVEL_DIR)/abstract.inputs: $(LEVEL_DIR)/place.odb FORCE
	$(call input_list,$< flow/common/abstract.tcl flow/common/setup.tcl $(FUNC_SDC),)

$(LEVEL_DIR)/place_views/$(LEVEL).lef: $(LEVEL_DIR)/abstract.inputs
	$(call run_logged,abstract,$(RUN_OPENROAD) flow/common/abstract.tcl)

# From the clock tree on, every stage times the slow and fast corners and
# repairs hold with the test pins free.
POST_CTS_ENV    = STAGE_CORNERS="slow fast" SDC_FREE_TEST_PINS=1
POST_CTS_LIBS   = $(FAST_LIB_FILES) $(MACRO_FAST_LIB_FILES)

$(LEVEL_DIR)/cts.inputs: $(LEVEL_DIR)/place.odb FORCE | $(FAST_LIB_FILES) $(TYPICAL_LIB_FILES)
	$(call input_list,$< flow/common/setup.tcl flow/common/cts.tcl flow/common/clock_procs.tcl $(CTS_TCL) $(FUNC_SDC) $(POST_CTS_LIBS),$(CTS_SETTINGS))

$(LEVEL_DIR)/cts.odb: $(LEVEL_DIR)/cts.inputs
	$(call run_logged,cts,$(POST_CTS_ENV) $(RUN_OPENROAD) $(or $(CTS_TCL),flow/common/cts.tcl))
	@cat $(LEVEL_DIR)/reports/cts_summary.txt

# Repair margins at global route, in ps
GRT_SETUP_MARGIN ?= 10
GRT_HOLD_MARGIN  ?= 10
export GRT_SETUP_MARGIN GRT_HOLD_MARGIN

$(LEVEL_DIR)/grt.inputs: $(LEVEL_DIR)/cts.odb FORCE
	$(call input_list,$< flow/common/setup.tcl flow/common/grt.tcl flow/common/clock_procs.tcl $(GRT_TCL) $(FUNC_SDC) $(POST_CTS_LIBS),$(GRT_SETUP_MARGIN) $(GRT_HOLD_MARGIN))

$(LEVEL_DIR)/grt.odb: $(LEVEL_DIR)/grt.inputs
	$(call run_logged,grt,$(POST_CTS_ENV) $(RUN_OPENROAD) $(or $(GRT_TCL),flow/common/grt.tcl))
	@cat $(LEVEL_DIR)/reports/grt_summary.txt

# The router's first three iterations take the markers from about 10,000 to
# under 100, and the later ones are short. The bound keeps a run that does not
# converge from holding the machine.
DROUTE_END_ITER ?= 10
export DROUTE_END_ITER

# 1: the pins of unread macro outputs are obstructed, ROUTE_FIX_GROW um
# beyond their shape, while the route and the ECO route (see
# flow/common/unread_pins.tcl).
ROUTE_UNREAD_PIN_KEEPOUT ?= 0
ROUTE_FIX_GROW           ?= 0.04
export ROUTE_UNREAD_PIN_KEEPOUT ROUTE_FIX_GROW

$(LEVEL_DIR)/route.inputs: $(LEVEL_DIR)/grt.odb FORCE
	$(call input_list,$< flow/common/setup.tcl flow/common/route.tcl flow/common/unread_pins.tcl,$(DROUTE_END_ITER) $(ROUTE_UNREAD_PIN_KEEPOUT) $(ROUTE_FIX_GROW))

$(LEVEL_DIR)/route.odb: $(LEVEL_DIR)/route.inputs
	$(call run_logged,route,$(RUN_OPENROAD) flow/common/route.tcl)

# ECO on the routed and extracted database. Port buffers, drive and hold
# repairs and cell moves are routed incrementally, and threshold-voltage
# swaps follow, which leave every wire in place. The hold margin is in ps.
ECO_TCL         ?= flow/common/eco.tcl
ECO_HOLD_MARGIN ?= 5
ECO_MOVES       ?=
# The delay cells that the hold repair may use; it puts the one with the
# most delay for its area on every failing endpoint.
ECO_HOLD_CELLS  ?= HB1xp67_ASAP7_75t_R HB2xp67_ASAP7_75t_R HB3xp67_ASAP7_75t_R HB4xp67_ASAP7_75t_R
# 1: the nets on the facing pins of cells beside new or changed cells are
# routed again as well (see flow/common/eco.tcl).
ECO_NEIGHBOUR_NETS ?= 0
# Endpoints that the hold repair leaves under its margin get delay cells
# ahead of them while their setup slack stays above this floor (ps).
ECO_ENDPOINT_SETUP_FLOOR ?= 30
# Register clock pins over this slew (ps) get a driver of their own; 0: none.
ECO_CLOCK_SINK_SLEW ?= 0
# Cells by name, each with the master that it takes, in round 1.
ECO_RESIZE      ?=
# Partition pins short of their hold budget (written by scripts/budget_list.py).
ECO_BUDGET_FILE ?=
export ECO_HOLD_MARGIN ECO_MOVES ECO_HOLD_CELLS ECO_NEIGHBOUR_NETS ECO_CLOCK_SINK_SLEW ECO_ENDPOINT_SETUP_FLOOR
export ECO_RESIZE ECO_BUDGET_FILE

# The incremental detailed route can stop with DRT-1231 (a pin without an
# access point) on a net that the ECO did not touch. The stage then runs again
# with that pin's net rerouted too (ECO_REROUTE_PINS, which a level can also
# preset), up to ECO_RETRIES times. Any other failure stops it at once.
ECO_REROUTE_PINS ?=
ECO_RETRIES      ?= 3
ECO_EDIT_TCL     ?=
export ECO_EDIT_TCL

# The ECO's corners; a level may add fast_early (see flow/common/setup.tcl).
ECO_CORNERS     ?= slow fast
# 1: the fast_early corner reads the level's own parasitics with coupling at
# its early bound too (see flow/common/eco.tcl).
ECO_EARLY_OWN   ?= 0
export ECO_EARLY_OWN
ECO_INPUT_FILES = flow/common/setup.tcl $(ECO_TCL) $(ECO_EDIT_TCL) $(ECO_BUDGET_FILE) flow/common/extract.tcl flow/common/clock_procs.tcl flow/common/unread_pins.tcl $(FUNC_SDC) $(POST_CTS_LIBS) \
                  $(if $(filter fast_early,$(ECO_CORNERS)),$(MACRO_FAST_EARLY_LIB_FILES))
ECO_SETTINGS    = $(ECO_CORNERS) $(ECO_EARLY_OWN) $(ECO_HOLD_MARGIN) $(ECO_MOVES) $(DROUTE_END_ITER) $(ECO_REROUTE_PINS) $(ECO_RETRIES) $(ECO_HOLD_CELLS) $(ECO_NEIGHBOUR_NETS) $(ECO_CLOCK_SINK_SLEW) $(ECO_RESIZE) $(ECO_ENDPOINT_SETUP_FLOOR) $(ROUTE_UNREAD_PIN_KEEPOUT) $(ROUTE_FIX_GROW)

# Arguments: round, stage name
define eco_run
	@echo "[$(LEVEL)] $(2)"
	@pins='$(ECO_REROUTE_PINS) $(if $(filter 2,$(1)),$(ECO_FIX_REROUTE_PINS))'; attempt=0; \
	while :; do \
	  start=$$(date +%s); \
	  if ECO_ROUND=$(1) ECO_HOLD_MARGIN=$(if $(filter 2,$(1)),$(ECO_FIX_HOLD_MARGIN),$(ECO_HOLD_MARGIN)) \
	     ECO_REROUTE_PINS="$$pins" $(POST_CTS_ENV) STAGE_CORNERS="$(ECO_CORNERS)" $(RUN_OPENROAD) $(ECO_TCL) > $(LOG_DIR)/$(2).log 2>&1; then \
	    echo "$(2) $$(( $$(date +%s) - start )) s" >> $(LOG_DIR)/times.txt; break; \
	  fi; \
	  attempt=$$((attempt + 1)); \
	  pin=$$(sed -n 's/.*DRT-1231\] Pin \([^ ]*\) does not have access point.*/\1/p' $(LOG_DIR)/$(2).log | head -1); \
	  if [ -z "$$pin" ] || [ $$attempt -gt $(ECO_RETRIES) ]; then tail -40 $(LOG_DIR)/$(2).log; exit 1; fi; \
	  mv $(LOG_DIR)/$(2).log $(LOG_DIR)/$(2)_attempt$$attempt.log; \
	  echo "$(2) attempt $$attempt $$(( $$(date +%s) - start )) s, DRT-1231 on $$pin" >> $(LOG_DIR)/times.txt; \
	  echo "[$(LEVEL)] $(2): DRT-1231 on $$pin, running again with its net rerouted"; \
	  pins="$$pins $$pin"; \
	done
	@cat $(LEVEL_DIR)/reports/$(2)_summary.txt
endef

$(LEVEL_DIR)/eco.inputs: $(LEVEL_DIR)/route.odb FORCE
	$(call input_list,$< $(ECO_INPUT_FILES),$(ECO_SETTINGS))

$(LEVEL_DIR)/eco.odb: $(LEVEL_DIR)/eco.inputs
	$(call eco_run,1,eco)

# A second ECO round on the first one's routed result, for the misses that
# its routing left (ECO_FIX = 1), with a hold margin of its own in ps, and
# pins whose nets it routes afresh from the start, which a level can preset
# for this round alone.
ECO_FIX            ?= 0
ECO_FIX_HOLD_MARGIN ?= 2
ECO_FIX_REROUTE_PINS ?=
ECO_OUTPUT         := $(if $(filter 1,$(ECO_FIX)),eco_fix,eco)

# A last routing stage on the ECO's result, for markers between a wire and
# the pin of an unread macro output, which the ECO's routing leaves in place
# (ROUTE_FIX = 1; see flow/common/route_fix.tcl). The pins are obstructed
# this far beyond their shape, in um, while the marker nets route again:
# enough to cover M4's end-of-line keep-out beside the pin (0.048 um), and
# at 0.05 the box stood 70 nm from the next pin, under the spacing rule.
ROUTE_FIX          ?= 0
FINAL_INPUT        := $(if $(filter 1,$(ROUTE_FIX)),route_fix,$(ECO_OUTPUT))
export FINAL_INPUT

$(LEVEL_DIR)/eco_fix.inputs: $(LEVEL_DIR)/eco.odb FORCE
	$(call input_list,$< $(ECO_INPUT_FILES),$(ECO_SETTINGS) $(ECO_FIX_HOLD_MARGIN) $(ECO_FIX_REROUTE_PINS))

$(LEVEL_DIR)/eco_fix.odb: $(LEVEL_DIR)/eco_fix.inputs
	$(call eco_run,2,eco_fix)

$(LEVEL_DIR)/route_fix.inputs: $(LEVEL_DIR)/$(ECO_OUTPUT).odb FORCE
	$(call input_list,$< $(LEVEL_DIR)/reports/$(ECO_OUTPUT)_route_drc.rpt flow/common/setup.tcl flow/common/route_fix.tcl flow/common/extract.tcl,$(DROUTE_END_ITER) $(ROUTE_FIX_GROW))

$(LEVEL_DIR)/route_fix.odb: $(LEVEL_DIR)/route_fix.inputs
	$(call run_logged,route_fix,ROUTE_FIX_INPUT=$(ECO_OUTPUT) ROUTE_FIX_GROW=$(ROUTE_FIX_GROW) $(RUN_OPENROAD) flow/common/route_fix.tcl)
	@grep "^route_fix: .* markers before" $(LOG_DIR)/route_fix.log

$(LEVEL_DIR)/final.inputs: $(LEVEL_DIR)/$(FINAL_INPUT).odb FORCE
	$(call input_list,$< flow/common/setup.tcl flow/common/finish.tcl flow/common/clock_procs.tcl $(FUNC_SDC) $(POST_CTS_LIBS),)

$(LEVEL_DIR)/final.odb: $(LEVEL_DIR)/final.inputs
	$(call run_logged,finish,$(POST_CTS_ENV) $(RUN_OPENROAD) flow/common/finish.tcl)
	@cat $(LEVEL_DIR)/reports/final_summary.txt

# GDS
# The technology file's LEF paths count from the DEF's folder.
GDS_FILES       = $(foreach vt,$(VT_TAGS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds) \
                  $(PARTITION_GDS)
PYTHON_EXE     ?= python3

$(LEVEL_DIR)/gds.inputs: $(LEVEL_DIR)/final.odb FORCE
	$(call input_list,$(LEVEL_DIR)/final.def flow/common/gds.py $(PARTITION_GDS),)

$(LEVEL_DIR)/final.gds: $(LEVEL_DIR)/gds.inputs
	$(PYTHON_EXE) $(FLOW_HOME)/util/generate_klayout_tech.py \
	  --template $(PLATFORM_DIR)/KLayout/asap7.lyt --output $(LEVEL_DIR)/klayout.lyt \
	  --lef-files $(TECH_LEF) $(SC_LEF_FILES) $(MACRO_LEF_FILES) --reference-dir $(LEVEL_DIR)
	$(call run_logged,gds,klayout -zz -r flow/common/gds.py -rd def_path=$(LEVEL_DIR)/final.def \
	  -rd lyt=$(LEVEL_DIR)/klayout.lyt -rd top=$(DESIGN_TOP) -rd gds_files="$(GDS_FILES)" -rd out=$@)

# Views for the top, one corner a session, from the routed database
$(LEVEL_DIR)/views.inputs: $(LEVEL_DIR)/final.odb FORCE
	$(call input_list,$< $(LEVEL_DIR)/final.spef flow/common/views.tcl flow/common/setup.tcl $(FUNC_SDC),)

$(LEVEL_DIR)/$(LEVEL).lef: $(LEVEL_DIR)/views.inputs
	$(call run_logged,views_slow,STAGE_CORNERS=slow SDC_MODEL_VIEW=1 $(RUN_OPENROAD) flow/common/views.tcl)
	$(call run_logged,views_typical,STAGE_CORNERS=typical SDC_MODEL_VIEW=1 $(RUN_OPENROAD) flow/common/views.tcl)
	$(call run_logged,views_fast,STAGE_CORNERS=fast SDC_MODEL_VIEW=1 $(RUN_OPENROAD) flow/common/views.tcl)

# The fast view with coupling at its early bound, for a top's ECO
$(LEVEL_DIR)/$(LEVEL)_fast_early.lib: $(LEVEL_DIR)/views.inputs
	$(call run_logged,views_fast_early,STAGE_CORNERS=fast VIEW_EARLY=1 SDC_MODEL_VIEW=1 $(RUN_OPENROAD) flow/common/views.tcl)

# Hand-off files: the port budgets that the constraints set, and the clock
# latency at every corner, from the routed database
HANDOFF_LIBS    = $(MACRO_LIB_FILES) $(MACRO_FAST_LIB_FILES) $(MACRO_TYPICAL_LIB_FILES)

$(LEVEL_DIR)/handoff.inputs: $(LEVEL_DIR)/final.odb FORCE
	$(call input_list,$< $(LEVEL_DIR)/final.spef flow/common/handoff.tcl flow/common/setup.tcl $(FUNC_SDC) $(HANDOFF_LIBS),)

$(LEVEL_DIR)/$(DESIGN_TOP).latency: $(LEVEL_DIR)/handoff.inputs
	$(call run_logged,handoff,STAGE_CORNERS="slow typical fast" $(RUN_OPENROAD) flow/common/handoff.tcl)

# The layout picture needs no display.
IMAGE_RESOLUTION ?= 0.15

IMAGE_STAGE ?= final
export IMAGE_STAGE

$(LEVEL_DIR)/image_$(IMAGE_STAGE).inputs: $(LEVEL_DIR)/$(IMAGE_STAGE).odb FORCE
	$(call input_list,$< flow/common/image.tcl,$(IMAGE_RESOLUTION))

$(LEVEL_DIR)/$(IMAGE_STAGE).png: $(LEVEL_DIR)/image_$(IMAGE_STAGE).inputs
	$(call run_logged,image,QT_QPA_PLATFORM=offscreen $(RUN_OPENROAD) flow/common/image.tcl)

# Floorplan and scan targets on the placed database
CHECK_STAGE ?= place

.PHONY: check_floorplan
check_floorplan: $(LEVEL_DIR)/$(CHECK_STAGE).odb
	@mkdir -p $(LEVEL_DIR)/reports
	@$(OPENROAD) -python scripts/check_floorplan.py $(LEVEL) $< 2>&1 | grep -v "^OpenROAD\|^Features\|license\|ORD-0039" \
	  | tee $(LEVEL_DIR)/reports/check_floorplan_$(CHECK_STAGE).txt

# A Tcl script of one's own in the stage environment, for reading paths
.PHONY: script
script:
	$(RUN_OPENROAD) $(SCRIPT)

.PHONY: synth floorplan global_place place abstract image cts grt route eco eco_fix route_fix final gds views handoff
image: $(LEVEL_DIR)/$(IMAGE_STAGE).png
synth: $(LEVEL_DIR)/synth.v
floorplan: $(LEVEL_DIR)/floorplan.odb
global_place: $(LEVEL_DIR)/global_place.odb
place: $(LEVEL_DIR)/place.odb
abstract: $(LEVEL_DIR)/place_views/$(LEVEL).lef
cts: $(LEVEL_DIR)/cts.odb
grt: $(LEVEL_DIR)/grt.odb
route: $(LEVEL_DIR)/route.odb
eco: $(LEVEL_DIR)/eco.odb
eco_fix: $(LEVEL_DIR)/eco_fix.odb
route_fix: $(LEVEL_DIR)/route_fix.odb
final: $(LEVEL_DIR)/final.odb
gds: $(LEVEL_DIR)/final.gds
views: $(LEVEL_DIR)/$(LEVEL).lef $(LEVEL_DIR)/$(LEVEL)_fast_early.lib
handoff: $(LEVEL_DIR)/$(DESIGN_TOP).latency

# Thread counts
# A placement, tree, routing or ECO stage repeats exactly only at the thread
# count that it ran with, so a level pins the counts of its runs of record:
# STAGE_THREADS for every stage, THREADS_<stage> for a stage that ran apart.
# They take precedence over THREADS, which sets the rest.
PINNED_STAGES   = floorplan global_place place cts grt route eco eco_fix route_fix final
$(foreach stage,$(PINNED_STAGES),$(if $(or $(THREADS_$(stage)),$(STAGE_THREADS)),\
  $(eval $(LEVEL_DIR)/$(stage).odb: private override THREADS = $(or $(THREADS_$(stage)),$(STAGE_THREADS)))))

endif

# ----------------------------------------------------------------------------
# Run-time copies of the kit's compressed Liberty
# ----------------------------------------------------------------------------
# Two levels' makes may copy the same file at once, so each writes its own
# temporary file and renames it.
$(LIB_DIR)/%.lib: $(PLATFORM_DIR)/lib/NLDM/%.lib.gz
	@mkdir -p $(@D)
	zcat $< > $@.$$$$ && mv -f $@.$$$$ $@

$(LIB_DIR)/%.lib: $(PLATFORM_DIR)/lib/NLDM/%.lib
	@mkdir -p $(@D)
	cp $< $@.$$$$ && mv -f $@.$$$$ $@

# ----------------------------------------------------------------------------
# Level targets
# ----------------------------------------------------------------------------
ifndef LEVEL
.PHONY: synth floorplan place
synth: $(addprefix synth-,$(LEVELS))

# The top reads the partitions' views, which come from their placed
# databases, so its floorplan and placement stand for every level.
floorplan: floorplan-bwt_top
place: place-bwt_top

synth-%:
	@$(MAKE) --no-print-directory LEVEL=$* synth

floorplan-%:
	@$(MAKE) --no-print-directory LEVEL=$* floorplan

place-%:
	@$(MAKE) --no-print-directory LEVEL=$* place

abstract-%:
	@$(MAKE) --no-print-directory LEVEL=$* abstract

image-%:
	@$(MAKE) --no-print-directory LEVEL=$* image

cts-%:
	@$(MAKE) --no-print-directory LEVEL=$* cts

grt-%:
	@$(MAKE) --no-print-directory LEVEL=$* grt

route-%:
	@$(MAKE) --no-print-directory LEVEL=$* route

eco-%:
	@$(MAKE) --no-print-directory LEVEL=$* eco

final-%:
	@$(MAKE) --no-print-directory LEVEL=$* final

gds-%:
	@$(MAKE) --no-print-directory LEVEL=$* gds

views-%:
	@$(MAKE) --no-print-directory LEVEL=$* views

# A level's GDS and views come from one make. As two targets under -j, views
# started the frame's ECO a second time while gds was still running it.
level-%:
	@$(MAKE) --no-print-directory LEVEL=$* gds views

handoff-%:
	@$(MAKE) --no-print-directory LEVEL=$* handoff

# Constraints without a port delay must stop the hand-off script before it
# writes anything. The case runs on the routed pass.
.PHONY: handoff-cases
handoff-cases:
	@mkdir -p $(BUILD)
	@! $(MAKE) --no-print-directory LEVEL=bwt_pass script SCRIPT=flow/common/handoff.tcl \
	  FUNC_SDC=tests/cases/handoff_no_budget.sdc > $(BUILD)/handoff_no_budget.log 2>&1
	@grep -q "handoff: the constraints set no port delay" $(BUILD)/handoff_no_budget.log
	@echo "handoff-cases: constraints without a port delay fail, as they must"

check-floorplan-%:
	@$(MAKE) --no-print-directory LEVEL=$* check_floorplan

# The floorplan rules on every level's final database, as sign-off runs them
.PHONY: check-floorplan-final
check-floorplan-final:
	@failed=0; \
	for level in $(LEVELS); do \
	  $(MAKE) --no-print-directory LEVEL=$$level CHECK_STAGE=final check_floorplan || failed=1; \
	done; \
	test $$failed -eq 0

# The pass partition through global placement, with its constraint, macro
# and supply checks and the floorplan check, as CI runs it.
.PHONY: ci-place
ci-place:
	@$(MAKE) --no-print-directory LEVEL=bwt_pass PLACE_CHECKS=fail global_place
	@$(MAKE) --no-print-directory LEVEL=bwt_pass CHECK_STAGE=global_place check_floorplan

# The top reads the partitions' routed views, or their placed ones with
# VIEWS=place.
TOP_VIEW_TARGET = $(if $(filter place,$(VIEWS)),abstract,views)
floorplan-bwt_top place-bwt_top: $(addprefix $(TOP_VIEW_TARGET)-,$(PARTITIONS))
endif

.PHONY: FORCE
FORCE:

# ----------------------------------------------------------------------------
# Reference model
# ----------------------------------------------------------------------------
PYTHON         ?= python3

.PHONY: model cases
model:
	$(PYTHON) model/test_model.py
	$(PYTHON) model/bwt_cycles.py

cases:
	$(PYTHON) tests/cases/make_cases.py

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------
SIGNOFF        ?= signoff
CI_DIR         := $(BUILD)/ci

# Early runs read the placed database where CI places a level, else its
# synthesized netlist.
CI_EARLY_bwt_pass  ?= $(BUILD)/bwt_pass/global_place.odb
CI_EARLY_bwt_frame ?= $(BUILD)/bwt_frame/synth.v
CI_EARLY_bwt_top   ?= $(BUILD)/bwt_top/synth.v

# Each step runs even when an earlier one failed, so that one landing shows
# every fault. The target fails if any step did.
.PHONY: ci
ci:
	@passed=0; failed=0; \
	step() { \
	  local name=$$1; shift; \
	  echo "==== $$name"; \
	  if "$$@"; then passed=$$((passed + 1)); echo "==== $$name passed"; \
	  else failed=$$((failed + 1)); echo "==== $$name FAILED"; fi; \
	}; \
	for level in $(LEVELS); do \
	  step "bench $$level" $(SIGNOFF) run signoff/$$level.toml -j $(THREADS) --only lock,design,bench,coverage,mutants --out $(CI_DIR)/$$level; \
	done; \
	step "place bwt_pass" $(MAKE) --no-print-directory ci-place; \
	step "synth bwt_frame" $(MAKE) --no-print-directory synth-bwt_frame; \
	step "synth bwt_top" $(MAKE) --no-print-directory synth-bwt_top; \
	step "early bwt_pass" $(SIGNOFF) run signoff/bwt_pass.toml -j $(THREADS) --early $(CI_EARLY_bwt_pass) --out $(CI_DIR)/bwt_pass.early; \
	step "early bwt_frame" $(SIGNOFF) run signoff/bwt_frame.toml -j $(THREADS) --early $(CI_EARLY_bwt_frame) --out $(CI_DIR)/bwt_frame.early; \
	step "early bwt_top" $(SIGNOFF) run signoff/bwt_top.toml -j $(THREADS) --early $(CI_EARLY_bwt_top) --out $(CI_DIR)/bwt_top.early; \
	step "model" $(MAKE) --no-print-directory model; \
	step "flat script cases" $(MAKE) --no-print-directory flat-spef-cases budget-list-cases; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# ----------------------------------------------------------------------------
# Sign-off of every level
# ----------------------------------------------------------------------------
# Partitions first, then the top, each from its routed database and GDS, and
# then the project's own measurements. The top's level check reads the
# partitions' runs from their default folders under build/signoff.
.PHONY: signoff
signoff:
	@$(MAKE) --no-print-directory level-bwt_pass level-bwt_frame
	@$(MAKE) --no-print-directory level-bwt_top
	@$(MAKE) --no-print-directory handoff-bwt_pass handoff-bwt_frame handoff-bwt_top
	@failed=0; \
	$(MAKE) --no-print-directory check-floorplan-final || failed=1; \
	for level in $(PARTITIONS) bwt_top; do \
	  $(SIGNOFF) run signoff/$$level.toml -j $(THREADS) || failed=1; \
	done; \
	$(MAKE) --no-print-directory clock-targets flat-timing-all scan-enable-paths-all reset-sim scan-sim-all || failed=1; \
	$(MAKE) --no-print-directory handoff-copy || failed=1; \
	test $$failed -eq 0

# ----------------------------------------------------------------------------
# Simulation and coverage targets
# ----------------------------------------------------------------------------
include $(sort $(wildcard mk/*.mk))

# ----------------------------------------------------------------------------
# Bump feed points of the top
# ----------------------------------------------------------------------------
# Not part of CI. The file is committed, and bwt_top.toml includes it once the
# top's floorplan has its M9 straps.
.PHONY: bumps
bumps: $(BUILD)/bwt_top/floorplan.odb scripts/bump_sources.tcl
	ODB=$< OUT=signoff/bwt_top.bumps.toml $(OPENROAD) -no_init -no_splash -exit scripts/bump_sources.tcl
