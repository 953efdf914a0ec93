# ----------------------------------------------------------------------------
# flat.mk: flat clock targets and flat timing across the levels
# ----------------------------------------------------------------------------

STA            ?= sta
FLAT_DIR       := $(BUILD)/flat
CLOCK_DIR       = $(FLAT_DIR)
FLAT_BUILD     ?= $(BUILD)
FLAT_THREADS   ?= $(THREADS)
SRAM_LIB_FILES := $(SYNTH_MACRO_LIB_FILES)
SRAM_LEF_FILES := $(foreach macro,$(SRAMS),$(PLATFORM_DIR)/lef/$(macro).lef)
RUN_STA         = $(STA) -no_init -no_splash -threads $(FLAT_THREADS) -exit

# FLAT_COUPLING = early leaves every coupling capacitor out, in the
# partitions' copies and in the top's read (-coupling_reduction_factor 0):
# the early bound for hold, where a neighbour switches the same way. The
# default grounds it at a factor of 1, as each level and sign-off do.
FLAT_COUPLING  ?= grounded
FLAT_SPEF_DIR   = $(FLAT_DIR)/spef$(if $(filter early,$(FLAT_COUPLING)),_early)
FLAT_PARTITIONS = bwt_pass bwt_frame
FLAT_SPEFS      = $(foreach partition,$(FLAT_PARTITIONS),$(FLAT_SPEF_DIR)/$(partition).spef)

.SECONDARY: $(FLAT_SPEFS:.spef=.inputs)

FLAT_PATHS     ?=
export FLAT_BUILD SRAM_LIB_FILES SRAM_LEF_FILES CLOCK_DIR FLAT_SPEF_DIR FLAT_COUPLING FLAT_PATHS

# ----------------------------------------------------------------------------
# Partition SPEFs for the flat sessions
# ----------------------------------------------------------------------------
# Each is the partition's final SPEF with its coupling capacitors grounded
# (scripts/flat_spef.py), written again when the source or the script
# changes in content.
$(FLAT_SPEF_DIR)/%.inputs: FORCE
	$(call input_list,$(FLAT_BUILD)/$*/final.spef scripts/flat_spef.py,$(FLAT_COUPLING))

$(FLAT_SPEF_DIR)/%.spef: $(FLAT_SPEF_DIR)/%.inputs
	$(PYTHON) scripts/flat_spef.py $(if $(filter early,$(FLAT_COUPLING)),--early) $(FLAT_BUILD)/$*/final.spef $@

# The tool's warnings stay in the log, and the script's own lines are shown.
# Arguments: log file, command
define flat_run
	@mkdir -p $(dir $(1))
	@start=$$(date +%s); status=0; \
	$(2) > $(1) 2>&1 || status=$$?; \
	grep -v -E "^(Warning|\[WARNING|\[INFO|Read spef)" $(1) || true; \
	echo "$(notdir $(basename $(1))): $$(( $$(date +%s) - start )) s, log $(1)"; \
	exit $$status
endef

# ----------------------------------------------------------------------------
# Clock targets
# ----------------------------------------------------------------------------
# Without LEVEL the whole hierarchy is timed from the top's clock port in
# sta. LEVEL names a partition timed alone from its final netlist, or with
# CLOCK_STAGE (cts, grt, route) from that stage's database in openroad, on
# the placement estimate of the parasitics. CLOCK_LIMITS names a Tcl file
# that overrides the limits.
CLOCK_STAGE    ?= final
CLOCK_LIMITS   ?=
CLOCK_RUN       = $(if $(LEVEL),$(notdir $(LEVEL_DIR))_$(CLOCK_STAGE),flat)$(if $(CLOCK_LIMITS),_$(basename $(notdir $(CLOCK_LIMITS))))
CLOCK_TOOL      = $(if $(filter final,$(CLOCK_STAGE)),$(RUN_STA),$(OPENROAD) -no_init -no_splash -threads $(FLAT_THREADS) -exit)

.PHONY: clock-targets
clock-targets: $(if $(LEVEL),,$(FLAT_SPEFS)) | $(LIB_FILES) $(FAST_LIB_FILES)
	$(call flat_run,$(FLAT_DIR)/clock_targets_$(CLOCK_RUN).log,\
	  CLOCK_CORNER=slow CLOCK_LEVEL=$(LEVEL) CLOCK_STAGE=$(CLOCK_STAGE) CLOCK_LIMITS=$(CLOCK_LIMITS) \
	  $(CLOCK_TOOL) scripts/clock_targets.tcl)
	$(call flat_run,$(FLAT_DIR)/clock_targets_$(CLOCK_RUN)_fast.log,\
	  CLOCK_CORNER=fast CLOCK_LEVEL=$(LEVEL) CLOCK_STAGE=$(CLOCK_STAGE) CLOCK_LIMITS=$(CLOCK_LIMITS) \
	  $(CLOCK_TOOL) scripts/clock_targets.tcl)

# ----------------------------------------------------------------------------
# Flat timing
# ----------------------------------------------------------------------------
# One mode and one corner a session. CORNER also names the synthesis corner
# (WC), which counts as slow here. FLAT_LIMITS names a Tcl file that
# overrides the partition budgets.
MODE           ?= func
FLAT_CORNER     = $(if $(filter fast BC,$(CORNER)),fast,slow)
FLAT_LIMITS    ?=
FLAT_RUN        = $(MODE)_$(FLAT_CORNER)$(if $(filter early,$(FLAT_COUPLING)),_early)$(if $(FLAT_LIMITS),_$(basename $(notdir $(FLAT_LIMITS))))

.PHONY: flat-timing flat-timing-all
flat-timing: $(FLAT_SPEFS) | $(LIB_FILES) $(FAST_LIB_FILES)
	$(call flat_run,$(FLAT_DIR)/timing_$(FLAT_RUN).log,\
	  FLAT_MODE=$(MODE) FLAT_CORNER=$(FLAT_CORNER) FLAT_LIMITS=$(FLAT_LIMITS) \
	  FLAT_REPORTS=$(FLAT_DIR)/timing_$(FLAT_RUN) $(RUN_STA) scripts/flat_timing.tcl)

# Every session runs even when an earlier one failed.
flat-timing-all:
	@failed=0; \
	for mode in func shift; do \
	  for corner in slow fast; do \
	    $(MAKE) --no-print-directory MODE=$$mode CORNER=$$corner flat-timing || failed=$$((failed + 1)); \
	  done; \
	done; \
	echo "flat-timing-all: $$failed of 4 sessions failed"; \
	test $$failed -eq 0

# ----------------------------------------------------------------------------
# Bad inputs
# ----------------------------------------------------------------------------
# Each case must fail on its own line. The clock case times the pass alone,
# so it runs as soon as the partition is routed. The doctored netlist is a
# copy of the real frame netlist made by the sed script, beside links to the
# other levels' files.
FLAT_CASE_DIR  := $(FLAT_DIR)/cases

.PHONY: clock-targets-cases flat-timing-cases
clock-targets-cases:
	@! $(MAKE) --no-print-directory LEVEL=bwt_pass CLOCK_LIMITS=tests/cases/clock_targets_tight.tcl clock-targets
	@grep -q "^clock-targets: FAIL skew in bwt_pass is .*, limit 10.0" \
	  $(FLAT_DIR)/clock_targets_bwt_pass_final_clock_targets_tight.log
	@echo "clock-targets-cases: the tight limits fail, as they must"

flat-timing-cases:
	@! $(MAKE) --no-print-directory FLAT_LIMITS=tests/cases/flat_timing_tight.tcl flat-timing
	@grep -q "^flat-timing: FAIL .* partition pins miss their budget" $(FLAT_DIR)/timing_func_slow_flat_timing_tight.log
	@rm -rf $(FLAT_CASE_DIR)/unlinked && mkdir -p $(FLAT_CASE_DIR)/unlinked/bwt_frame
	@for level in bwt_pass bwt_top; do ln -s $(abspath $(FLAT_BUILD))/$$level $(FLAT_CASE_DIR)/unlinked/$$level; done
	@ln -s $(abspath $(FLAT_BUILD))/bwt_frame/final.spef $(FLAT_CASE_DIR)/unlinked/bwt_frame/final.spef
	@sed -f tests/cases/flat_timing_unlinked.sed $(FLAT_BUILD)/bwt_frame/final.v > $(FLAT_CASE_DIR)/unlinked/bwt_frame/final.v
	@! $(MAKE) --no-print-directory FLAT_BUILD=$(FLAT_CASE_DIR)/unlinked FLAT_DIR=$(FLAT_CASE_DIR)/unlinked flat-timing
	@grep -q "^flat-timing: FAIL 1 cells are not linked" $(FLAT_CASE_DIR)/unlinked/timing_func_slow.log
	@echo "flat-timing-cases: the tight budget and the unlinked flop fail, as they must"

# The kit's clock gate in shift: registers without a capture edge with SE
# free, held at 1, and held at 1 but unknown at every gate, as the flat
# script sets it. Without PROBE_LEVEL a case of one gate and one flop is
# timed, with it that level's final netlist under its shift constraints.
PROBE_LEVEL    ?=
PROBE_VIEWS     = $(if $(filter bwt_top,$(PROBE_LEVEL)),$(foreach partition,$(FLAT_PARTITIONS),$(FLAT_BUILD)/$(partition)/$(partition)_slow.lib),$(if $(PROBE_LEVEL),$(SRAM_LIB_FILES)))
.PHONY: clock-gate-probe
clock-gate-probe: | $(LIB_FILES)
	$(call flat_run,$(FLAT_DIR)/clock_gate_probe$(if $(PROBE_LEVEL),_$(PROBE_LEVEL)).log,\
	  PROBE_LEVEL=$(PROBE_LEVEL) PROBE_LIBS="$(if $(PROBE_LEVEL),$(LIB_FILES) $(PROBE_VIEWS),$(foreach lib,$(LIB_FILES),$(if $(findstring _SEQ_LVT_,$(lib)),$(lib))))" \
	  $(RUN_STA) scripts/clock_gate_probe.tcl)

# Worst scan_en paths of one level (SCAN_LEVEL) at one corner, under its
# shift constraints or those that SCAN_SDC names. The top is timed on the
# partitions' views of that corner.
SCAN_LEVEL     ?= bwt_top
SCAN_SDC       ?= constraints/$(SCAN_LEVEL).shift.sdc
SCAN_CORNER     = $(if $(filter fast BC,$(CORNER)),fast,slow)
SCAN_CELL_LIBS  = $(if $(filter fast,$(SCAN_CORNER)),$(FAST_LIB_FILES),$(LIB_FILES))
SCAN_VIEWS      = $(if $(filter bwt_top,$(SCAN_LEVEL)),$(foreach partition,$(FLAT_PARTITIONS),$(FLAT_BUILD)/$(partition)/$(partition)_$(SCAN_CORNER).lib),$(SRAM_LIB_FILES))
SCAN_RUN        = $(SCAN_LEVEL)_$(SCAN_CORNER)$(if $(filter constraints/%,$(SCAN_SDC)),,_$(basename $(notdir $(SCAN_SDC))))

.PHONY: scan-enable-paths scan-enable-paths-all scan-enable-cases
scan-enable-paths: | $(LIB_FILES) $(FAST_LIB_FILES)
	$(call flat_run,$(FLAT_DIR)/scan_en_$(SCAN_RUN).log,\
	  SCAN_LEVEL=$(SCAN_LEVEL) SCAN_CORNER=$(SCAN_CORNER) SCAN_SDC=$(SCAN_SDC) \
	  SCAN_REPORTS=$(FLAT_DIR)/scan_en_$(SCAN_RUN) SCAN_LIBS="$(SCAN_CELL_LIBS) $(SCAN_VIEWS)" \
	  $(RUN_STA) scripts/scan_enable_paths.tcl)

scan-enable-paths-all:
	@failed=0; \
	for level in $(LEVELS); do \
	  for corner in WC BC; do \
	    $(MAKE) --no-print-directory SCAN_LEVEL=$$level CORNER=$$corner scan-enable-paths || failed=$$((failed + 1)); \
	  done; \
	done; \
	echo "scan-enable-paths-all: $$failed of 6 sessions failed"; \
	test $$failed -eq 0

# With scan_en held at 1 no path starts at it, and the session must fail.
scan-enable-cases:
	@! $(MAKE) --no-print-directory SCAN_LEVEL=bwt_pass SCAN_SDC=tests/cases/scan_en_held.sdc scan-enable-paths
	@grep -q "^scan-enable-paths: FAIL no setup path starts at scan_en" $(FLAT_DIR)/scan_en_bwt_pass_slow_scan_en_held.log
	@echo "scan-enable-cases: scan_en held at 1 fails, as it must"

# The SPEF conversion: the good case must give the expected file, grounded
# and left out (--early), the bad
# case (a coupling capacitor with no node on the net that lists it) must
# fail. It needs no build, so CI runs it.
.PHONY: flat-spef-cases
flat-spef-cases:
	@mkdir -p $(FLAT_CASE_DIR)
	@$(PYTHON) scripts/flat_spef.py tests/cases/flat_spef_good.spef $(FLAT_CASE_DIR)/flat_spef_good.spef
	@cmp tests/cases/flat_spef_good.expected.spef $(FLAT_CASE_DIR)/flat_spef_good.spef
	@$(PYTHON) scripts/flat_spef.py --early tests/cases/flat_spef_good.spef $(FLAT_CASE_DIR)/flat_spef_good_early.spef
	@cmp tests/cases/flat_spef_good.early.expected.spef $(FLAT_CASE_DIR)/flat_spef_good_early.spef
	@! $(PYTHON) scripts/flat_spef.py tests/cases/flat_spef_bad.spef $(FLAT_CASE_DIR)/flat_spef_bad.spef 2> $(FLAT_CASE_DIR)/flat_spef_bad.log
	@grep -q "^flat_spef: FAIL .*coupling capacitor with 0 nodes on net" $(FLAT_CASE_DIR)/flat_spef_bad.log
	@test ! -e $(FLAT_CASE_DIR)/flat_spef_bad.spef
	@echo "flat-spef-cases: the good case gives the expected file and the bad case fails, as it must"

# ----------------------------------------------------------------------------
# Budget list for the top's ECO
# ----------------------------------------------------------------------------
# The partition pins short of their hold budget in the flat runs of both
# modes at both corners, with 2 ps of margin, for ECO_BUDGET_FILE. The list is
# committed: run this after the flat runs of a routed top, and the top's ECO
# takes the new list. The ECO starts from the routed database each time, so
# the list that built the top is the base: its pins stay, and a pin still
# short has its shortfall added. The fast runs with coupling at its early
# bound (FLAT_COUPLING=early) add the top's endpoints that miss 2 ps of
# hold there, which the partitions' views do not show, and their partition
# pins short of the budget there too: on the release rebuild's top, 18 pins
# read under their bound of 0 at that bound alone.
BUDGET_MARGIN ?= 2.0
BUDGET_FILE   := flow/bwt_top/eco_budget.txt
.PHONY: budget-list
budget-list:
	$(PYTHON) scripts/budget_list.py $(if $(wildcard $(BUDGET_FILE)),--base $(BUDGET_FILE)) \
	  --hold $(FLAT_DIR)/timing_func_fast_early --hold $(FLAT_DIR)/timing_shift_fast_early \
	  $(BUDGET_FILE) $(BUDGET_MARGIN) \
	  $(FLAT_DIR)/timing_func_slow $(FLAT_DIR)/timing_func_fast \
	  $(FLAT_DIR)/timing_shift_slow $(FLAT_DIR)/timing_shift_fast \
	  $(FLAT_DIR)/timing_func_fast_early $(FLAT_DIR)/timing_shift_fast_early

# The list from three hand-written reports, alone and on a base list, must
# equal the expected files, and a report of a mode that the flat runs do not
# have must stop it. It needs no build, so CI runs it.
BUDGET_CASES := tests/cases/budget_list
.PHONY: budget-list-cases
budget-list-cases:
	@mkdir -p $(FLAT_CASE_DIR)
	@$(PYTHON) scripts/budget_list.py $(FLAT_CASE_DIR)/budget_list.txt 2.0 \
	  $(BUDGET_CASES)/func_slow $(BUDGET_CASES)/func_fast $(BUDGET_CASES)/shift_slow
	@cmp $(BUDGET_CASES)/expected.txt $(FLAT_CASE_DIR)/budget_list.txt
	@$(PYTHON) scripts/budget_list.py --base $(BUDGET_CASES)/base.txt $(FLAT_CASE_DIR)/budget_list_base.txt 2.0 \
	  $(BUDGET_CASES)/func_slow $(BUDGET_CASES)/func_fast $(BUDGET_CASES)/shift_slow
	@cmp $(BUDGET_CASES)/expected_base.txt $(FLAT_CASE_DIR)/budget_list_base.txt
	@$(PYTHON) scripts/budget_list.py --base $(BUDGET_CASES)/base.txt --hold $(BUDGET_CASES)/hold_fast \
	  $(FLAT_CASE_DIR)/budget_list_hold.txt 2.0 \
	  $(BUDGET_CASES)/func_slow $(BUDGET_CASES)/func_fast $(BUDGET_CASES)/shift_slow
	@cmp $(BUDGET_CASES)/expected_hold.txt $(FLAT_CASE_DIR)/budget_list_hold.txt
	@! $(PYTHON) scripts/budget_list.py --hold $(BUDGET_CASES)/hold_short $(FLAT_CASE_DIR)/budget_list_short.txt 2.0 \
	  $(BUDGET_CASES)/func_slow 2> $(FLAT_CASE_DIR)/budget_list_short.log
	@grep -q "^budget_list: FAIL .* its last path is 1.2 ps, under the margin" $(FLAT_CASE_DIR)/budget_list_short.log
	@test ! -e $(FLAT_CASE_DIR)/budget_list_short.txt
	@! $(PYTHON) scripts/budget_list.py $(FLAT_CASE_DIR)/budget_list_bad.txt 2.0 \
	  $(BUDGET_CASES)/func_slow $(BUDGET_CASES)/scan_slow 2> $(FLAT_CASE_DIR)/budget_list_bad.log
	@grep -q "^budget_list: FAIL .* is of mode scan, not func or shift" $(FLAT_CASE_DIR)/budget_list_bad.log
	@test ! -e $(FLAT_CASE_DIR)/budget_list_bad.txt
	@echo "budget-list-cases: the reports give the expected lists, and the unknown mode and the short hold report fail, as they must"

# ----------------------------------------------------------------------------
# Clock and hold report
# ----------------------------------------------------------------------------
# Each corner and coupling is a session of its own that writes its figures
# under clock_hold, and the report joins the four, which must have read the
# same databases. A figure that cannot be measured stops its session.
CLOCK_HOLD_DIR      = $(FLAT_DIR)/clock_hold
CLOCK_HOLD_SESSION  = $(FLAT_CORNER)_$(FLAT_COUPLING)

.PHONY: clock-hold-report clock-hold-session
clock-hold-session: $(FLAT_SPEFS) | $(LIB_FILES) $(FAST_LIB_FILES)
	$(call flat_run,$(CLOCK_HOLD_DIR)/$(CLOCK_HOLD_SESSION).log,\
	  FLAT_CORNER=$(FLAT_CORNER) CLOCK_HOLD_DATA=$(CLOCK_HOLD_DIR)/$(CLOCK_HOLD_SESSION).data \
	  $(RUN_STA) scripts/clock_hold_session.tcl)

clock-hold-report:
	@for coupling in grounded early; do \
	  for corner in slow fast; do \
	    $(MAKE) --no-print-directory FLAT_COUPLING=$$coupling CORNER=$$corner clock-hold-session || exit 1; \
	  done; \
	done
	$(call flat_run,$(FLAT_DIR)/clock_hold_report.log,\
	  CLOCK_HOLD_DATA_DIR=$(CLOCK_HOLD_DIR) CLOCK_HOLD_REPORT=$(FLAT_DIR)/clock_hold_report.txt \
	  $(RUN_STA) scripts/clock_hold_report.tcl)

# The frame copy's first SRAM clock pin is tied low, so its insertion cannot
# be measured and the session must stop on that pin.
CLOCK_HOLD_CASE := $(FLAT_CASE_DIR)/sram_clock
.PHONY: clock-hold-report-cases
clock-hold-report-cases:
	@rm -rf $(CLOCK_HOLD_CASE) && mkdir -p $(CLOCK_HOLD_CASE)/bwt_frame
	@for level in bwt_pass bwt_top; do ln -s $(abspath $(FLAT_BUILD))/$$level $(CLOCK_HOLD_CASE)/$$level; done
	@ln -s $(abspath $(FLAT_BUILD))/bwt_frame/final.spef $(CLOCK_HOLD_CASE)/bwt_frame/final.spef
	@sed -f tests/cases/clock_hold_sram_clock.sed $(FLAT_BUILD)/bwt_frame/final.v > $(CLOCK_HOLD_CASE)/bwt_frame/final.v
	@! $(MAKE) --no-print-directory FLAT_BUILD=$(CLOCK_HOLD_CASE) FLAT_DIR=$(CLOCK_HOLD_CASE) FLAT_COUPLING=grounded CORNER=slow clock-hold-session
	@grep -q "^clock-hold-report: FAIL u_frame/.*/clk has no core_clk arrival" $(CLOCK_HOLD_CASE)/clock_hold/slow_grounded.log
	@test ! -e $(CLOCK_HOLD_CASE)/clock_hold/slow_grounded.data
	@echo "clock-hold-report-cases: the unclocked SRAM pin stops the session, as it must"
