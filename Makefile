# ============================================================================
# Makefile
# Sumas-IRC build, simulation and sign-off
# ============================================================================

BUILD_DIR  := build
LEVELS     := irc_lane irc_solver sumas_irc
THREADS    ?= 4

# ----------------------------------------------------------------------------
# Levels
# ----------------------------------------------------------------------------
design_files = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1))
bench_files  = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["bench"]["files"]))' $(1))
bench_runs   = $(shell python3 -c 'import json, sys; print(" ".join(arg.split("=", 1)[1] for arg in json.load(open(sys.argv[1]))["bench"]["plusargs"]))' $(1))

irc_lane_TOP          := irc_lane
irc_lane_DESIGN       := designs/irc_lane.json
irc_lane_FILES        := $(call design_files,$(irc_lane_DESIGN))
irc_lane_MACROS       := fakeram_256x64
irc_lane_CLOCKS       := clk

irc_solver_TOP        := irc_solver
irc_solver_DESIGN     := designs/irc_solver.json
irc_solver_FILES      := $(call design_files,$(irc_solver_DESIGN))
irc_solver_MACROS     := fakeram_256x64 fakeram_256x128
irc_solver_CLOCKS     := clk

irc_slot_timer_DESIGN := designs/irc_slot_timer.json

# A partition enters the top's synthesis by its slow timing view, so the
# top is synthesized once both partitions are built.
PARTITIONS            := irc_lane irc_solver
partition_view         = $(BUILD_DIR)/$(1)/$(1)_slow.lib

sumas_irc_TOP         := sumas_irc
sumas_irc_DESIGN      := design.json
sumas_irc_FILES       := $(filter rtl/common/% rtl/top/%,$(call design_files,$(sumas_irc_DESIGN))) \
                         rtl/lane/irc_lane.v rtl/solver/irc_solver.v
sumas_irc_MACROS      :=
sumas_irc_BLACKBOXES  :=
sumas_irc_VIEWS       := views/phy/frontend_phy_slow.lib $(foreach block,$(PARTITIONS),$(call partition_view,$(block)))
sumas_irc_CLOCKS      := clk ring_clk

# ----------------------------------------------------------------------------
# Includes
# ----------------------------------------------------------------------------
include tools/tools.mk
include tools/sim_checks.mk
include tools/flat_timing.mk
-include flow/flow.mk
-include murphi/model.mk
include scripts/targets/targets.mk
include eco/link_losses/eco.mk
include flow/eco.mk
include scripts/handoff/handoff.mk

.PHONY: all synth $(addprefix synth-,$(LEVELS)) bench bench-verilator bench-simulator \
        $(foreach level,$(BENCH_LEVELS),bench-verilator-$(level) bench-simulator-$(level)) \
        equivalence-irc_lane early $(addprefix early-,$(LEVELS)) signoff \
        $(addprefix signoff-,$(LEVELS)) views ci

all: synth

# Prerequisites that name the level's own variables
.SECONDEXPANSION:

$(BUILD_DIR):
	mkdir -p $@

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
$(foreach level,$(LEVELS),$(eval $(call synthesis_rule,$(level))))

synth: $(addprefix synth-,$(LEVELS))

$(addprefix synth-,$(LEVELS)): synth-%: $(BUILD_DIR)/%/synth.v
	@true

# ----------------------------------------------------------------------------
# Testbenches
# ----------------------------------------------------------------------------
# The top's bench and the benches of the lane and the slot timer, each named
# by its design description, run in both simulators.
bench_top        = $(shell python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["bench"]["top"])' $(1))

BENCH_LEVELS     := sumas_irc irc_lane irc_slot_timer
BENCH_CELLS      := tb/models/ICGx1_ASAP7_75t_R.v
BENCH_PERIOD_NS  := 1.0172
BENCH_DIR        := $(BUILD_DIR)/bench

# A run passes when it exits with 0, prints BENCH PASS and never BENCH FAIL.
# $(1) log folder, $(2) label, $(3) runs
define bench_verdict
	@passed=0; failed=0; \
	for run in $(3); do \
	    if [ "$$(cat $(1)/$$run.status)" = 0 ] \
	        && grep -qx "BENCH PASS" $(1)/$$run.log \
	        && ! grep -q "BENCH FAIL" $(1)/$$run.log; then \
	        passed=$$((passed + 1)); echo "$(2) $$run: pass"; \
	    else \
	        failed=$$((failed + 1)); echo "$(2) $$run: FAIL ($(1)/$$run.log)"; \
	    fi; \
	done; \
	echo "$(2): $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]
endef

# $(1) level
define bench_rules
BENCH_TOP_$(1)    := $$(call bench_top,$$($(1)_DESIGN))
BENCH_FILES_$(1)  := $$(call design_files,$$($(1)_DESIGN)) $$(call bench_files,$$($(1)_DESIGN))
BENCH_RUNS_$(1)   := $$(call bench_runs,$$($(1)_DESIGN))
BENCH_BINARY_$(1) := $$(BENCH_DIR)/$(1)/verilator/obj/V$$(BENCH_TOP_$(1))

$$(BENCH_BINARY_$(1)): $$(BENCH_CELLS) $$(BENCH_FILES_$(1)) | $$(BUILD_DIR)
	@mkdir -p $$(BENCH_DIR)/$(1)/verilator
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j $$(THREADS) \
	    --top-module $$(BENCH_TOP_$(1)) -Mdir $$(@D) \
	    $$(BENCH_CELLS) $$(BENCH_FILES_$(1)) > $$(BENCH_DIR)/$(1)/verilator/build.log 2>&1 \
	    || { tail -30 $$(BENCH_DIR)/$(1)/verilator/build.log; exit 1; }

bench-verilator-$(1): $$(BENCH_BINARY_$(1))
	@for run in $$(BENCH_RUNS_$(1)); do \
	    $$(BENCH_BINARY_$(1)) +test=$$$$run +period_ns=$$(BENCH_PERIOD_NS) \
	        > $$(BENCH_DIR)/$(1)/verilator/$$$$run.log 2>&1; \
	    echo $$$$? > $$(BENCH_DIR)/$(1)/verilator/$$$$run.status; \
	done
	$$(call bench_verdict,$$(BENCH_DIR)/$(1)/verilator,verilator $$(BENCH_TOP_$(1)),$$(BENCH_RUNS_$(1)))

bench-simulator-$(1): | $$(BUILD_DIR)
	@mkdir -p $$(BENCH_DIR)/$(1)/simulator
	@printf '%s\n' $$(BENCH_CELLS) $$(BENCH_FILES_$(1)) > $$(BENCH_DIR)/$(1)/simulator/files.f
	@for run in $$(BENCH_RUNS_$(1)); do \
	    $$(call simulator_run,$$(BENCH_DIR)/$(1)/simulator/files.f,$$(BENCH_TOP_$(1)),+test=$$$$run +period_ns=$$(BENCH_PERIOD_NS),$$(BENCH_DIR)/$(1)/simulator/$$$$run.log,$$(BENCH_DIR)/$(1)/simulator/cache); \
	    echo $$$$? > $$(BENCH_DIR)/$(1)/simulator/$$$$run.status; \
	done
	$$(call bench_verdict,$$(BENCH_DIR)/$(1)/simulator,simulator $$(BENCH_TOP_$(1)),$$(BENCH_RUNS_$(1)))
endef

$(foreach level,$(BENCH_LEVELS),$(eval $(call bench_rules,$(level))))

# Every bench runs, and any failure fails the target at the end.
bench: bench-verilator bench-simulator

bench-verilator bench-simulator:
	@failed=0; \
	for level in $(BENCH_LEVELS); do \
	    $(MAKE) --no-print-directory $@-$$level || failed=$$((failed + 1)); \
	done; \
	[ $$failed -eq 0 ]

# ----------------------------------------------------------------------------
# Equivalence of the placed lane
# ----------------------------------------------------------------------------
LANE_PLACED_NETLIST ?= $(BUILD_DIR)/irc_lane/placed.v

equivalence-irc_lane: $(LANE_PLACED_NETLIST)
	$(call equivalence_run,irc_lane,$(LANE_PLACED_NETLIST),$(BUILD_DIR)/irc_lane/equivalence)

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------
# Early runs judge the lane as placed, as continuous integration places it,
# and the other levels as synthesized.
EARLY_INPUT_irc_lane   := $(BUILD_DIR)/irc_lane/placed.def
EARLY_INPUT_irc_solver := $(BUILD_DIR)/irc_solver/synth.v
EARLY_INPUT_sumas_irc  := $(BUILD_DIR)/sumas_irc/synth.v

early: $(addprefix early-,$(LEVELS))

$(addprefix early-,$(LEVELS)): early-%: $$(EARLY_INPUT_$$*)
	signoff run signoff/$*.toml -j $(THREADS) --early $(EARLY_INPUT_$*) --out $(BUILD_DIR)/signoff/$*.early

# Whole runs, the two partitions side by side and the top once both have
# finished, so that the top's levels check finds their reports complete;
# then the ECO's run on its own layout of the top, and the project's own
# checks that the included makefiles list: scan shift, four-state, flat
# timing and the targets that sign-off does not measure, of the released
# levels and of the ECO. Every one runs, and any failure fails the target at
# the end. After a change that moves the main figures, SIGNOFF_ARGS=--record
# renews runs/signoff.csv.
SIGNOFF_INPUTS := $(foreach level,$(LEVELS),$(BUILD_DIR)/$(level)/final.def $(BUILD_DIR)/$(level)/final.gds)
ECO_INPUTS     := $(ECO_BUILD)/final.def $(ECO_BUILD)/final.gds $(ECO_FROZEN) $(ECO_SRC)/design.json

# The top's committed views are compared with their builds.
signoff: $(SIGNOFF_INPUTS) views signoff/sumas_irc.bumps.toml $(HANDOFF_COMMITTED) $(ECO_INPUTS)
	@test -n "$(FLOW_CHECKS)" || { echo "no project checks are listed"; exit 1; }
	@mkdir -p $(BUILD_DIR)/signoff
	@failed=0; \
	for level in $(PARTITIONS); do \
	    { signoff run signoff/$$level.toml -j $(THREADS) $(SIGNOFF_ARGS) > $(BUILD_DIR)/signoff/$$level.log 2>&1; \
	      echo $$? > $(BUILD_DIR)/signoff/$$level.status; } & \
	done; \
	wait; \
	for level in $(PARTITIONS); do \
	    tail -1 $(BUILD_DIR)/signoff/$$level.log; \
	    [ "$$(cat $(BUILD_DIR)/signoff/$$level.status)" = 0 ] || failed=$$((failed + 1)); \
	done; \
	signoff run signoff/sumas_irc.toml -j $(THREADS) $(SIGNOFF_ARGS) || failed=$$((failed + 1)); \
	signoff run signoff/$(ECO_SIGNOFF).toml -j $(THREADS) $(SIGNOFF_ARGS) || failed=$$((failed + 1)); \
	for check in $(FLOW_CHECKS) $(ECO_CHECKS); do \
	    echo "== $$check"; \
	    $(MAKE) --no-print-directory $$check || { failed=$$((failed + 1)); echo "== $$check FAILED"; }; \
	done; \
	echo "signoff: $$failed of $(words $(LEVELS) $(ECO_SIGNOFF) $(FLOW_CHECKS) $(ECO_CHECKS)) runs and checks failed"; \
	[ $$failed -eq 0 ]

$(addprefix signoff-,$(LEVELS)): signoff-%:
	signoff run signoff/$*.toml -j $(THREADS)

# ----------------------------------------------------------------------------
# Project checks on the ECO layout
# ----------------------------------------------------------------------------
# The released checks run again on the ECO's top with the released
# partitions and PHY, each through its own rule with the ECO's files and an
# output folder under the ECO's build folder.
ECO_CHECKS_DIR     ?= $(ECO_DIR)/checks
ECO_CHECK_NETLIST  ?= $(ECO_BUILD)/final.v
ECO_CHECK_SPEF     ?= $(ECO_BUILD)/final.spef
ECO_CHECK_LAYOUT   ?= $(ECO_BUILD)/final.def
ECO_CHECK_NETLISTS  = $(ECO_CHECK_NETLIST) $(foreach block,$(PARTITIONS),$(BUILD_DIR)/$(block)/final.v)
ECO_CHECK_RTL       = $(ECO_SRC)/tb/tb_phy_pkg.sv $(ECO_SRC)/tb/frontend_phy_model.sv \
                      $(call design_files,$(ECO_SRC)/design.json)
ECO_CHECK_SIM       = SIM_CHECKS_DIR=$(ECO_CHECKS_DIR) SIM_NETLISTS_sumas_irc="$(ECO_CHECK_NETLISTS)"

ECO_CHECKS := eco-scan_shift eco-fourstate eco-fourstate-final eco-flat_timing \
              eco-targets-layout eco-targets-slvt eco-targets-ir

.PHONY: eco-checks $(ECO_CHECKS)

eco-checks: $(ECO_CHECK_NETLIST) $(ECO_CHECK_SPEF) $(ECO_CHECK_LAYOUT) $(ECO_SRC)/design.json
	@failed=0; \
	for check in $(ECO_CHECKS); do \
	    echo "== $$check"; \
	    $(MAKE) --no-print-directory $$check || { failed=$$((failed + 1)); echo "== $$check FAILED"; }; \
	done; \
	echo "eco-checks: $$failed of $(words $(ECO_CHECKS)) checks failed"; \
	[ $$failed -eq 0 ]

# Chain lengths are traced from the ECO's netlist, which hosts the new
# register's flops on one of the top's own chains.
eco-scan_shift:
	@$(MAKE) --no-print-directory scan_shift-sumas_irc $(ECO_CHECK_SIM)

eco-fourstate:
	@test -f $(ECO_SRC)/design.json || { echo "fourstate eco: FAIL (no $(ECO_SRC)/design.json)"; exit 1; }
	@$(MAKE) --no-print-directory fourstate-sumas_irc $(ECO_CHECK_SIM) \
	    FOURSTATE_FILES_sumas_irc="$(ECO_CHECK_RTL)"

eco-fourstate-final:
	@$(MAKE) --no-print-directory fourstate-final-sumas_irc $(ECO_CHECK_SIM)

eco-flat_timing:
	@$(MAKE) --no-print-directory flat_timing FLAT_TIMING_DIR=$(ECO_DIR)/flat_timing \
	    FLAT_NETLIST_sumas_irc=$(ECO_CHECK_NETLIST) FLAT_SPEF_sumas_irc=$(ECO_CHECK_SPEF)

# The floorplan check reads the ECO's synthesis for its clock gate count.
eco-targets-layout:
	@$(MAKE) --no-print-directory targets-layout-sumas_irc TARGETS_BUILD=$(ECO_DIR) TARGETS_LOGS=$(ECO_DIR)/targets

eco-targets-slvt:
	@$(MAKE) --no-print-directory targets-slvt TARGETS_LAYOUTS=sumas_irc=$(ECO_CHECK_LAYOUT)

# The drop shares need the ECO's own whole sign-off run beside the
# partitions' runs, so this fails until that run has been made.
eco-targets-ir:
	@$(MAKE) --no-print-directory targets-ir TARGETS_LAYOUTS=sumas_irc=$(ECO_CHECK_LAYOUT) \
	    TARGETS_RUNS=sumas_irc=$(BUILD_DIR)/signoff/$(ECO_SIGNOFF)

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------
CI_STEPS := $(foreach level,$(LEVELS),ci-design-$(level)) ci-design-eco \
            ci-place-irc_lane ci-equivalence-irc_lane \
            $(foreach level,$(LEVELS),ci-early-$(level)) \
            ci-floorplan-check

ci: | $(BUILD_DIR)
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	    echo "== $$step"; \
	    if $(MAKE) --no-print-directory $$step; then \
	        passed=$$((passed + 1)); \
	    else \
	        failed=$$((failed + 1)); echo "== $$step FAILED"; \
	    fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

CI_SIGNOFF_CHECKS := lock,design,bench,mutants,coverage

$(addprefix ci-design-,$(LEVELS)): ci-design-%:
	signoff run signoff/$*.toml -j $(THREADS) --only $(CI_SIGNOFF_CHECKS) --out $(BUILD_DIR)/signoff/$*.design

# The ECO's configuration judges the patched copy of the RTL and bench.
ci-design-eco: $(ECO_SRC)/design.json
	signoff run signoff/$(ECO_SIGNOFF).toml -j $(THREADS) --only lock,design,bench --out $(BUILD_DIR)/signoff/$(ECO_SIGNOFF).design

ci-place-irc_lane: $(LANE_PLACED_NETLIST)

ci-equivalence-irc_lane: equivalence-irc_lane

$(addprefix ci-early-,$(LEVELS)): ci-early-%: early-%
	@true

ci-floorplan-check: $(FLOORPLAN_CHECK)
	@test -n "$(FLOORPLAN_CHECK)" || { echo "no floorplan check in the flow"; exit 1; }

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------
# 'views' writes the partitions' abstracts and models for the top. 'handoff'
# (scripts/handoff/handoff.mk) builds everything that goes to the radio
# unit. The top's LEF, Liberty and SDC are also committed under
# views/sumas_irc and compared by sign-off, so after every new layout of any
# level 'make handoff-views' must write them again and they are committed.
views: $(FLOW_VIEWS)
	@test -n "$(FLOW_VIEWS)" || { echo "the flow defines no views yet"; exit 1; }
