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
# Final netlists
# ============================================================================
SIM_LEVELS               := irc_lane irc_solver sumas_irc
SIM_CELL_DIR             := $(PLATFORM_DIR)/verilog/stdcell
SIM_CELL_MODELS           = $(wildcard $(SIM_CELL_DIR)/asap7sc7p5t_*.v) $(SIM_CELL_DIR)/empty.v

# The top's netlist instantiates the partitions, so their netlists come too.
SIM_NETLISTS_irc_lane    ?= $(BUILD_DIR)/irc_lane/final.v
SIM_NETLISTS_irc_solver  ?= $(BUILD_DIR)/irc_solver/final.v
SIM_NETLISTS_sumas_irc   ?= $(BUILD_DIR)/sumas_irc/final.v $(SIM_NETLISTS_irc_lane) $(SIM_NETLISTS_irc_solver)

SIM_MACROS_irc_lane      := tb/models/fakeram_256x64.v
SIM_MACROS_irc_solver    := tb/models/fakeram_256x64.v tb/models/fakeram_256x128.v
SIM_MACROS_sumas_irc     := $(SIM_MACROS_irc_solver) tb/tb_phy_pkg.sv tb/frontend_phy_model.sv

# $(1) check name, $(2) level, $(3) folder: every netlist is there, and the
# kit's other flavours get wrappers around its regular models.
define sim_netlist_models
	@for netlist in $(SIM_NETLISTS_$(2)); do \
	    test -f $$netlist || { echo "$(1) $(2): FAIL (no netlist $$netlist)"; exit 1; }; \
	done
	@mkdir -p $(3)
	@python3 scripts/cell_flavours.py --output $(3)/flavours.v \
	    $(addprefix --model ,$(SIM_CELL_MODELS)) $(SIM_NETLISTS_$(2)) \
	    || { echo "$(1) $(2): FAIL (cell models)"; exit 1; }
endef

# ============================================================================
# Four-state reset check
# ============================================================================
# Each level runs as RTL and as its final netlist.
.PHONY: fourstate $(addprefix fourstate-,$(SIM_LEVELS)) $(addprefix fourstate-final-,$(SIM_LEVELS))

FOURSTATE_LEVELS          := $(SIM_LEVELS) $(addprefix final-,$(SIM_LEVELS))
FOURSTATE_DIR             := $(SIM_CHECKS_DIR)/fourstate
FOURSTATE_MODELS          := tb/models/ICGx1_ASAP7_75t_R.v tb/models/fakeram_256x64.v tb/models/fakeram_256x128.v
FOURSTATE_HARNESS         := scripts/fourstate/fourstate_checks.sv
FOURSTATE_FLAGS           := --threads 1 --timescale 1ns/1ps +incdir+scripts/fourstate

FOURSTATE_FILES_irc_lane   ?= $(call sim_checks_json,designs/irc_lane.json)
FOURSTATE_FILES_irc_solver ?= $(call sim_checks_json,designs/irc_solver.json)
FOURSTATE_FILES_sumas_irc  ?= tb/tb_phy_pkg.sv tb/frontend_phy_model.sv $(call sim_checks_json,design.json)

fourstate:
	$(call sim_checks_tally,fourstate,$(FOURSTATE_LEVELS))

# $(1) run folder, $(2) level, $(3) further flags, $(4) name in the verdict
define fourstate_run
	@timeout $(SIM_CHECKS_TIME) $(SIMULATOR) sim -f $(1)/files.f --top fourstate_$(2) \
	    $(FOURSTATE_FLAGS) $(3) > $(1)/run.log 2>&1; \
	status=$$?; \
	grep -E '^cycle' $(1)/run.log | head -20; \
	grep -E '^FOURSTATE' $(1)/run.log; \
	if [ $$status -ne 0 ] || ! grep -q '^FOURSTATE PASS' $(1)/run.log; then \
	    echo "$(4): FAIL (exit $$status, $(1)/run.log)"; \
	    exit 1; \
	fi; \
	echo "$(4): pass ($(1)/run.log)"
endef

# Simulation runs from unknown register contents, the simulator's default.
$(addprefix fourstate-,$(SIM_LEVELS)): fourstate-%:
	@mkdir -p $(FOURSTATE_DIR)/$*
	@printf '%s\n' $(FOURSTATE_MODELS) $(FOURSTATE_FILES_$*) $(FOURSTATE_HARNESS) \
	    scripts/fourstate/fourstate_$*.sv > $(FOURSTATE_DIR)/$*/files.f
	$(call fourstate_run,$(FOURSTATE_DIR)/$*,$*,,fourstate $*)

$(addprefix fourstate-final-,$(SIM_LEVELS)): fourstate-final-%:
	$(call sim_netlist_models,fourstate final,$*,$(FOURSTATE_DIR)/final-$*)
	@printf '%s\n' $(SIM_CELL_MODELS) $(FOURSTATE_DIR)/final-$*/flavours.v $(SIM_MACROS_$*) \
	    $(SIM_NETLISTS_$*) $(FOURSTATE_HARNESS) scripts/fourstate/fourstate_$*.sv > $(FOURSTATE_DIR)/final-$*/files.f
	$(call fourstate_run,$(FOURSTATE_DIR)/final-$*,$*,-nospecify,fourstate final $*)

# ============================================================================
# Scan shift check
# ============================================================================
.PHONY: scan_shift $(addprefix scan_shift-,$(SIM_LEVELS))

SCAN_DIR                  := $(SIM_CHECKS_DIR)/scan_shift
SCAN_HARNESS              := scripts/scan_shift/scan_shift_checks.sv
SCAN_FLAGS                := --threads 1 -nospecify +incdir+scripts/scan_shift

# Four chains in each partition; the top brings out those of its five
# partitions beside its own four.
SCAN_CHAINS_irc_lane      := 4
SCAN_CHAINS_irc_solver    := 4
SCAN_CHAINS_sumas_irc     := 24

scan_shift:
	$(call sim_checks_tally,scan_shift,$(SIM_LEVELS))

# The trace writes the chain lengths and inversions that the harness
# expects, and fails by itself on a broken, forked or missing chain.
$(addprefix scan_shift-,$(SIM_LEVELS)): scan_shift-%:
	$(call sim_netlist_models,scan_shift,$*,$(SCAN_DIR)/$*)
	@python3 scripts/scan_shift/scan_chains.py --top $* --chains $(SCAN_CHAINS_$*) \
	    --parameters $(SCAN_DIR)/$*/scan_chains.svh --report $(SCAN_DIR)/$*/chains.rpt \
	    $(SIM_NETLISTS_$*) \
	    || { echo "scan_shift $*: FAIL (chain trace, $(SCAN_DIR)/$*/chains.rpt)"; exit 1; }
	@printf '%s\n' $(SIM_CELL_MODELS) $(SCAN_DIR)/$*/flavours.v $(SIM_MACROS_$*) \
	    $(SIM_NETLISTS_$*) $(SCAN_HARNESS) scripts/scan_shift/scan_shift_$*.sv > $(SCAN_DIR)/$*/files.f
	@timeout $(SIM_CHECKS_TIME) $(SIMULATOR) sim -f $(SCAN_DIR)/$*/files.f --top scan_shift_$* \
	    $(SCAN_FLAGS) +incdir+$(SCAN_DIR)/$* > $(SCAN_DIR)/$*/run.log 2>&1; \
	status=$$?; \
	grep -E '^cycle' $(SCAN_DIR)/$*/run.log | head -20; \
	grep -E '^(chain|SCAN SHIFT)' $(SCAN_DIR)/$*/run.log; \
	if [ $$status -ne 0 ] || ! grep -q '^SCAN SHIFT PASS' $(SCAN_DIR)/$*/run.log; then \
	    echo "scan_shift $*: FAIL (exit $$status, $(SCAN_DIR)/$*/run.log)"; \
	    exit 1; \
	fi

# Run after the levels' whole sign-off runs
FLOW_CHECKS += scan_shift fourstate
