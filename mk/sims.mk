# ----------------------------------------------------------------------------
# sims.mk: four-state reset and scan shift simulations
# ----------------------------------------------------------------------------

IVERILOG       ?= iverilog
VVP            ?= vvp
VERILATOR      ?= verilator
SIM_DIR        := $(BUILD)/sims
SIM_JOBS       ?= 2
MACRO_MODELS   := $(filter-out sim/asap7_cells.sv,$(sort $(wildcard sim/*.sv)))

# ----------------------------------------------------------------------------
# Four-state reset simulation
# ----------------------------------------------------------------------------
# Icarus reads the RTL without its concurrent assertions, which it cannot
# compile. The bench judges only known values, and the assertions run in the
# main testbench.
RESET_DIR      := $(SIM_DIR)/reset
RESET_DEFINES  ?=
RESET_RUN      ?= reset

# Arguments: defines, run name, design sources
define reset_sim_run
	@mkdir -p $(RESET_DIR)
	@rm -f $(RESET_DIR)/$(2).log $(RESET_DIR)/$(2).compile.log
	@start=$$(date +%s); \
	$(IVERILOG) -g2012 -gno-assertions $(1) -o $(RESET_DIR)/$(2).vvp -s bwt_reset_tb \
	  tb/bwt_reset_tb.sv $(3) > $(RESET_DIR)/$(2).compile.log 2>&1 \
	  || { tail -20 $(RESET_DIR)/$(2).compile.log; echo "RESET-SIM FAIL: compile"; exit 1; }; \
	$(VVP) -n $(RESET_DIR)/$(2).vvp > $(RESET_DIR)/$(2).log 2>&1 || true; \
	grep -E -m 60 "^RESET" $(RESET_DIR)/$(2).log; \
	echo "$(2): $$(( $$(date +%s) - start )) s"
endef

.PHONY: reset-sim reset-sim-short reset-sim-gates
reset-sim:
	$(call reset_sim_run,$(RESET_DEFINES),$(RESET_RUN),$(RTL_FILES) sim/*.sv)
	@grep -q "^RESET-SIM PASS" $(RESET_DIR)/$(RESET_RUN).log

# A core reset of 2 cycles, below the minimum, must leave a control unknown
reset-sim-short:
	$(call reset_sim_run,-DCORE_RESET_CYCLES=2,reset_short,$(RTL_FILES) sim/*.sv)
	@grep -q "^RESET-SIM FAIL" $(RESET_DIR)/reset_short.log
	@grep -q "^RESET ERROR .* control unknown" $(RESET_DIR)/reset_short.log
	@echo "reset-sim-short: the short reset fails the check, as it must"

# The same bench on the top's netlist, whose gates carry an unknown through
# where the RTL's if and case statements take a branch. LEVEL=bwt_top and
# NETLIST select the netlists as for scan-sim.
RESET_GATES_RUN ?= gates_$(notdir $(LEVEL_DIR))_$(basename $(notdir $(NETLIST)))

reset-sim-gates: | $(LIB_FILES)
	@test "$(LEVEL)" = bwt_top || { echo "reset-sim-gates: set LEVEL=bwt_top"; exit 1; }
	@for file in $(SCAN_NETLISTS_bwt_top); do test -f $$file || { echo "RESET-SIM FAIL: $$file does not exist"; exit 1; }; done
	$(PYTHON) scripts/scan_bench.py --models-only --top bwt_top --netlist $(SCAN_NETLISTS_bwt_top) \
	  --liberty $(LIB_FILES) --macro-model $(MACRO_MODELS) --out $(RESET_DIR)/$(RESET_GATES_RUN)
	$(call reset_sim_run,$(RESET_DEFINES),$(RESET_GATES_RUN),$(RESET_DIR)/$(RESET_GATES_RUN)/cells.sv $(MACRO_MODELS) $(SCAN_NETLISTS_bwt_top))
	@grep -q "^RESET-SIM PASS" $(RESET_DIR)/$(RESET_GATES_RUN).log

# ----------------------------------------------------------------------------
# Scan shift simulation
# ----------------------------------------------------------------------------
# NETLIST names the netlist file in the level's build directory. The top
# reads the partitions' netlists of the same name, since it instantiates them
# as modules.
NETLIST        ?= final.v
SCAN_SEED      ?= 1
SCAN_TEST_MODE ?= 1
SCAN_CLOCKS_bwt_top   := core_clk reg_clk
SCAN_CLOCKS_bwt_pass  := core_clk
SCAN_CLOCKS_bwt_frame := core_clk
SCAN_NETLISTS_bwt_top   = $(LEVEL_DIR)/$(NETLIST) $(BUILD)/bwt_pass/$(NETLIST) $(BUILD)/bwt_frame/$(NETLIST)
SCAN_NETLISTS_bwt_pass  = $(LEVEL_DIR)/$(NETLIST)
SCAN_NETLISTS_bwt_frame = $(LEVEL_DIR)/$(NETLIST)

# Verilator is two-state, so every flop starts from a random value, which
# also drives random enables into the macro gating while the chains shift.
VERILATOR_SCAN_FLAGS := --binary --timing -j $(SIM_JOBS) --timescale 1ns/1ps \
                        --x-initial unique --x-assign unique -Wno-fatal -Wno-lint -Wno-style \
                        --top-module bwt_scan_tb

# Arguments: top module, netlist files, clock ports, output directory
define scan_sim_run
	@mkdir -p $(4)
	@rm -f $(4)/trace.log $(4)/compile.log $(4)/sim.log $(4)/times.txt
	@for file in $(2); do test -f $$file || { echo "SCAN-SIM FAIL: $$file does not exist"; exit 1; }; done
	@start=$$(date +%s); \
	$(PYTHON) scripts/scan_bench.py --top $(1) --netlist $(2) --liberty $(LIB_FILES) \
	  --macro-model $(MACRO_MODELS) --clocks $(3) --out $(4) | tee $(4)/trace.log; \
	traced=$$(date +%s); \
	$(VERILATOR) $(VERILATOR_SCAN_FLAGS) -I$(4) -Mdir $(4)/obj -o scan_sim \
	  tb/bwt_scan_tb.sv $(4)/cells.sv $(MACRO_MODELS) $(2) $(4)/scan_binds.sv > $(4)/compile.log 2>&1 \
	  || { tail -30 $(4)/compile.log; echo "SCAN-SIM FAIL: compile"; exit 1; }; \
	compiled=$$(date +%s); \
	$(4)/obj/scan_sim +verilator+rand+reset+2 +verilator+seed+$(SCAN_SEED) +seed=$(SCAN_SEED) +test_mode=$(SCAN_TEST_MODE) \
	  > $(4)/sim.log 2>&1 || true; \
	grep -E "^SCAN" $(4)/sim.log; \
	finished=$$(date +%s); \
	echo "$(1): trace $$(( traced - start )) s, compile $$(( compiled - traced )) s, shift $$(( finished - compiled )) s" \
	  | tee $(4)/times.txt
	@grep -q "^SCAN-SIM PASS" $(4)/sim.log
endef

.PHONY: scan-sim scan-sim-all scan-sim-case scan-sim-cases
scan-sim: | $(LIB_FILES)
	@test -n "$(filter $(LEVEL),$(LEVELS))" || { echo "scan-sim: set LEVEL to one of $(LEVELS)"; exit 1; }
	$(call scan_sim_run,$(LEVEL),$(SCAN_NETLISTS_$(LEVEL)),$(SCAN_CLOCKS_$(LEVEL)),$(SIM_DIR)/scan/$(notdir $(LEVEL_DIR))_$(basename $(notdir $(NETLIST))))

scan-sim-all:
	@failed=0; \
	for level in $(LEVELS); do \
	  $(MAKE) --no-print-directory LEVEL=$$level NETLIST=$(NETLIST) scan-sim || failed=$$((failed + 1)); \
	done; \
	echo "scan-sim-all: $$failed of $(words $(LEVELS)) levels failed"; \
	test $$failed -eq 0

# Hand-made netlists in tests/cases, all with the top module scan_tiny
SCAN_CASE      ?= scan_tiny

scan-sim-case: | $(LIB_FILES)
	$(call scan_sim_run,scan_tiny,tests/cases/$(SCAN_CASE).v,core_clk reg_clk,$(SIM_DIR)/scan/$(SCAN_CASE))

# The good case passes and each bad one fails on its own check
scan-sim-cases: | $(LIB_FILES)
	@$(MAKE) --no-print-directory SCAN_CASE=scan_tiny scan-sim-case
	@! $(MAKE) --no-print-directory SCAN_CASE=scan_tiny_skip scan-sim-case
	@grep -q "^SCAN-TRACE FAIL: the chains hold 12 flops and the netlist 14 scan flops, off every chain: part0/f0, part1/f0" $(SIM_DIR)/scan/scan_tiny_skip/trace.log
	@! $(MAKE) --no-print-directory SCAN_CASE=scan_tiny_shift_enable scan-sim-case
	@grep -q "^SCAN ERROR chain 1: .* strobes wrong" $(SIM_DIR)/scan/scan_tiny_shift_enable/sim.log
	@! $(MAKE) --no-print-directory SCAN_CASE=scan_tiny_macro_enable scan-sim-case
	@grep -q "^SCAN ERROR t=.*macro enable" $(SIM_DIR)/scan/scan_tiny_macro_enable/sim.log
	@echo "scan-sim-cases: scan_tiny passes and its three faulty copies fail, as they must"
