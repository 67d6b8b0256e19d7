# ============================================================================
# sim_checks.mk
# Four-state and scan shift simulation checks
# ============================================================================

ifndef SIMULATOR
include tools/tools.mk
endif

BUILD_DIR        ?= build
SIM_CHECKS_DIR   ?= $(BUILD_DIR)/checks
SIM_CHECKS_TIME  ?= 900

sim_checks_json   = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1))

# The last line of the loop is the tally, and any failure fails the target.
# $(1) check name, $(2) levels
define sim_checks_tally
	@passed=0; failed=0; \
	for level in $(2); do \
	    if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $(1)-$$level; then \
	        passed=$$((passed + 1)); \
	    else \
	        failed=$$((failed + 1)); \
	    fi; \
	done; \
	echo "$(1): $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]
endef

# ============================================================================
# Four-state reset check
# ============================================================================
.PHONY: fourstate $(addprefix fourstate-,irc_lane irc_solver sumas_irc)

FOURSTATE_LEVELS          := irc_lane irc_solver sumas_irc
FOURSTATE_DIR             := $(SIM_CHECKS_DIR)/fourstate
FOURSTATE_MODELS          := tb/models/ICGx1_ASAP7_75t_R.v tb/models/fakeram_256x64.v tb/models/fakeram_256x128.v
FOURSTATE_HARNESS         := scripts/fourstate/fourstate_checks.sv
FOURSTATE_FLAGS           := --threads 1 --timescale 1ns/1ps +incdir+scripts/fourstate

FOURSTATE_FILES_irc_lane   ?= $(call sim_checks_json,designs/irc_lane.json)
FOURSTATE_FILES_irc_solver ?= $(call sim_checks_json,designs/irc_solver.json)
FOURSTATE_FILES_sumas_irc  ?= tb/tb_phy_pkg.sv tb/frontend_phy_model.sv $(call sim_checks_json,design.json)

fourstate:
	$(call sim_checks_tally,fourstate,$(FOURSTATE_LEVELS))

# Simulation runs from unknown register contents, the simulator's default.
$(addprefix fourstate-,$(FOURSTATE_LEVELS)): fourstate-%:
	@mkdir -p $(FOURSTATE_DIR)/$*
	@printf '%s\n' $(FOURSTATE_MODELS) $(FOURSTATE_FILES_$*) $(FOURSTATE_HARNESS) \
	    scripts/fourstate/fourstate_$*.sv > $(FOURSTATE_DIR)/$*/files.f
	@timeout $(SIM_CHECKS_TIME) $(SIMULATOR) sim -f $(FOURSTATE_DIR)/$*/files.f --top fourstate_$* \
	    $(FOURSTATE_FLAGS) > $(FOURSTATE_DIR)/$*/run.log 2>&1; \
	status=$$?; \
	grep -E '^(cycle|FOURSTATE)' $(FOURSTATE_DIR)/$*/run.log | head -24; \
	if [ $$status -ne 0 ] || ! grep -q '^FOURSTATE PASS' $(FOURSTATE_DIR)/$*/run.log; then \
	    echo "fourstate $*: FAIL (exit $$status, $(FOURSTATE_DIR)/$*/run.log)"; \
	    exit 1; \
	fi

# ============================================================================
# Scan shift check
# ============================================================================
.PHONY: scan_shift $(addprefix scan_shift-,irc_lane irc_solver sumas_irc)

SCAN_LEVELS               := irc_lane irc_solver sumas_irc
SCAN_DIR                  := $(SIM_CHECKS_DIR)/scan_shift
SCAN_CELL_DIR             := $(PLATFORM_DIR)/verilog/stdcell
SCAN_CELL_MODELS           = $(wildcard $(SCAN_CELL_DIR)/asap7sc7p5t_*.v) $(SCAN_CELL_DIR)/empty.v
SCAN_HARNESS              := scripts/scan_shift/scan_shift_checks.sv
SCAN_FLAGS                := --threads 1 -nospecify +incdir+scripts/scan_shift

# The top's chains run through the partitions, so their netlists come too.
SCAN_NETLISTS_irc_lane    ?= $(BUILD_DIR)/irc_lane/placed.v
SCAN_NETLISTS_irc_solver  ?= $(BUILD_DIR)/irc_solver/placed.v
SCAN_NETLISTS_sumas_irc   ?= $(BUILD_DIR)/sumas_irc/placed.v $(SCAN_NETLISTS_irc_lane) $(SCAN_NETLISTS_irc_solver)

SCAN_MACROS_irc_lane      := tb/models/fakeram_256x64.v
SCAN_MACROS_irc_solver    := tb/models/fakeram_256x64.v tb/models/fakeram_256x128.v
SCAN_MACROS_sumas_irc     := $(SCAN_MACROS_irc_solver) tb/tb_phy_pkg.sv tb/frontend_phy_model.sv

scan_shift:
	$(call sim_checks_tally,scan_shift,$(SCAN_LEVELS))

# The trace writes the chain lengths and inversions that the harness
# expects, and fails by itself on a broken, forked or missing chain.
$(addprefix scan_shift-,$(SCAN_LEVELS)): scan_shift-%:
	@for netlist in $(SCAN_NETLISTS_$*); do \
	    test -f $$netlist || { echo "scan_shift $*: FAIL (no netlist $$netlist)"; exit 1; }; \
	done
	@mkdir -p $(SCAN_DIR)/$*
	@python3 scripts/scan_shift/scan_chains.py --top $* \
	    --parameters $(SCAN_DIR)/$*/scan_chains.svh --report $(SCAN_DIR)/$*/chains.rpt \
	    --wrappers $(SCAN_DIR)/$*/flavours.v $(addprefix --model ,$(SCAN_CELL_MODELS)) \
	    $(SCAN_NETLISTS_$*) \
	    || { echo "scan_shift $*: FAIL (chain trace, $(SCAN_DIR)/$*/chains.rpt)"; exit 1; }
	@printf '%s\n' $(SCAN_CELL_MODELS) $(SCAN_DIR)/$*/flavours.v $(SCAN_MACROS_$*) \
	    $(SCAN_NETLISTS_$*) $(SCAN_HARNESS) scripts/scan_shift/scan_shift_$*.sv > $(SCAN_DIR)/$*/files.f
	@timeout $(SIM_CHECKS_TIME) $(SIMULATOR) sim -f $(SCAN_DIR)/$*/files.f --top scan_shift_$* \
	    $(SCAN_FLAGS) +incdir+$(SCAN_DIR)/$* > $(SCAN_DIR)/$*/run.log 2>&1; \
	status=$$?; \
	grep -E '^(cycle|chain|SCAN SHIFT)' $(SCAN_DIR)/$*/run.log | head -24; \
	if [ $$status -ne 0 ] || ! grep -q '^SCAN SHIFT PASS' $(SCAN_DIR)/$*/run.log; then \
	    echo "scan_shift $*: FAIL (exit $$status, $(SCAN_DIR)/$*/run.log)"; \
	    exit 1; \
	fi
