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
include eco/slot_settings/eco.mk
include eco/spares/eco.mk
include eco/strobe_spacing/eco.mk
include eco/leakage/eco.mk
include eco/pin_faults/eco.mk
include flow/spares.mk
include flow/power.mk
include flow/function.mk
include flow/metal.mk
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
# A failing run that signoff/pending lists under bench-RELEASE-LEVEL-RUN is
# reported as a listed miss and does not fail the target.
# $(1) log folder, $(2) label, $(3) runs, $(4) release, $(5) level
define bench_verdict
	@passed=0; failed=0; listed=0; \
	for run in $(3); do \
	    if [ "$$(cat $(1)/$$run.status)" = 0 ] \
	        && grep -qx "BENCH PASS" $(1)/$$run.log \
	        && ! grep -q "BENCH FAIL" $(1)/$$run.log; then \
	        passed=$$((passed + 1)); echo "$(2) $$run: pass"; \
	    elif grep -q "^bench-$(4)-$(5)-$$run " signoff/pending; then \
	        listed=$$((listed + 1)); echo "$(2) $$run: FAIL, listed in signoff/pending ($(1)/$$run.log)"; \
	    else \
	        failed=$$((failed + 1)); echo "$(2) $$run: FAIL ($(1)/$$run.log)"; \
	    fi; \
	done; \
	echo "$(2): $$passed passed, $$failed failed, $$listed failed as listed"; \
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
	$$(call bench_verdict,$$(BENCH_DIR)/$(1)/verilator,verilator 1.0 $$(BENCH_TOP_$(1)),$$(BENCH_RUNS_$(1)),1.0,$(1))

bench-simulator-$(1): | $$(BUILD_DIR)
	@mkdir -p $$(BENCH_DIR)/$(1)/simulator
	@printf '%s\n' $$(BENCH_CELLS) $$(BENCH_FILES_$(1)) > $$(BENCH_DIR)/$(1)/simulator/files.f
	@for run in $$(BENCH_RUNS_$(1)); do \
	    $$(call simulator_run,$$(BENCH_DIR)/$(1)/simulator/files.f,$$(BENCH_TOP_$(1)),+test=$$$$run +period_ns=$$(BENCH_PERIOD_NS),$$(BENCH_DIR)/$(1)/simulator/$$$$run.log,$$(BENCH_DIR)/$(1)/simulator/cache); \
	    echo $$$$? > $$(BENCH_DIR)/$(1)/simulator/$$$$run.status; \
	done
	$$(call bench_verdict,$$(BENCH_DIR)/$(1)/simulator,simulator 1.0 $$(BENCH_TOP_$(1)),$$(BENCH_RUNS_$(1)),1.0,$(1))
endef

$(foreach level,$(BENCH_LEVELS),$(eval $(call bench_rules,$(level))))

# The same benches on each ECO's patched copy. The copy's design
# descriptions exist only once make has written them, so their files and
# runs are read when the recipe runs. A caller restricts the runs with
# BENCH_COPY_RUNS_LEVEL_CHANGE on the command line, as with BENCH_RUNS_LEVEL
# on the released RTL.
# $(1) level, $(2) change
define bench_copy_rules
BENCH_DESIGN_$(1)_$(2) := $$(ECO_SRC_$(2))/$$($(1)_DESIGN)
BENCH_OUT_$(1)_$(2)    := $$(BENCH_DIR)/$$(ECO_RELEASE_$(2))/$(1)
BENCH_COPY_FILES_$(1)_$(2) = $$$$(python3 -c 'import json, sys; d = json.load(open(sys.argv[1])); print(" ".join(d["files"] + d["bench"]["files"]))' $$(BENCH_DESIGN_$(1)_$(2)))
BENCH_COPY_RUNS_$(1)_$(2)  = $$$$(python3 -c 'import json, sys; print(" ".join(arg.split("=", 1)[1] for arg in json.load(open(sys.argv[1]))["bench"]["plusargs"]))' $$(BENCH_DESIGN_$(1)_$(2)))
BENCH_COPY_TOP_$(1)_$(2)   = $$$$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["bench"]["top"])' $$(BENCH_DESIGN_$(1)_$(2)))

.PHONY: bench-verilator-$(1)-$(2) bench-simulator-$(1)-$(2)

bench-verilator-$(1)-$(2): $$(ECO_SRC_$(2))/design.json | $$(BUILD_DIR)
	@rm -rf $$(BENCH_OUT_$(1)_$(2))/verilator && mkdir -p $$(BENCH_OUT_$(1)_$(2))/verilator
	@top=$$(BENCH_COPY_TOP_$(1)_$(2)); \
	verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j $$(THREADS) \
	    --top-module $$$$top -Mdir $$(BENCH_OUT_$(1)_$(2))/verilator/obj \
	    $$(BENCH_CELLS) $$(BENCH_COPY_FILES_$(1)_$(2)) > $$(BENCH_OUT_$(1)_$(2))/verilator/build.log 2>&1 \
	    || { tail -30 $$(BENCH_OUT_$(1)_$(2))/verilator/build.log; exit 1; }; \
	for run in $$(BENCH_COPY_RUNS_$(1)_$(2)); do \
	    $$(BENCH_OUT_$(1)_$(2))/verilator/obj/V$$$$top +test=$$$$run +period_ns=$$(BENCH_PERIOD_NS) \
	        > $$(BENCH_OUT_$(1)_$(2))/verilator/$$$$run.log 2>&1; \
	    echo $$$$? > $$(BENCH_OUT_$(1)_$(2))/verilator/$$$$run.status; \
	done
	$$(call bench_verdict,$$(BENCH_OUT_$(1)_$(2))/verilator,verilator $$(ECO_RELEASE_$(2)) $(1),$$(BENCH_COPY_RUNS_$(1)_$(2)),$$(ECO_RELEASE_$(2)),$(1))

bench-simulator-$(1)-$(2): $$(ECO_SRC_$(2))/design.json | $$(BUILD_DIR)
	@rm -rf $$(BENCH_OUT_$(1)_$(2))/simulator && mkdir -p $$(BENCH_OUT_$(1)_$(2))/simulator
	@printf '%s\n' $$(BENCH_CELLS) $$(BENCH_COPY_FILES_$(1)_$(2)) > $$(BENCH_OUT_$(1)_$(2))/simulator/files.f
	@top=$$(BENCH_COPY_TOP_$(1)_$(2)); \
	for run in $$(BENCH_COPY_RUNS_$(1)_$(2)); do \
	    $$(call simulator_run,$$(BENCH_OUT_$(1)_$(2))/simulator/files.f,$$$$top,+test=$$$$run +period_ns=$$(BENCH_PERIOD_NS),$$(BENCH_OUT_$(1)_$(2))/simulator/$$$$run.log,$$(BENCH_OUT_$(1)_$(2))/simulator/cache); \
	    echo $$$$? > $$(BENCH_OUT_$(1)_$(2))/simulator/$$$$run.status; \
	done
	$$(call bench_verdict,$$(BENCH_OUT_$(1)_$(2))/simulator,simulator $$(ECO_RELEASE_$(2)) $(1),$$(BENCH_COPY_RUNS_$(1)_$(2)),$$(ECO_RELEASE_$(2)),$(1))
endef

$(foreach change,$(ECOS),$(foreach level,$(BENCH_LEVELS),$(eval $(call bench_copy_rules,$(level),$(change)))))

# Every bench runs on the released RTL and on each ECO's copy, and any
# failure that signoff/pending does not list fails the target at the end.
bench: bench-verilator bench-simulator

bench-verilator bench-simulator:
	@failed=0; \
	for level in $(BENCH_LEVELS); do \
	    $(MAKE) --no-print-directory $@-$$level || failed=$$((failed + 1)); \
	    for change in $(ECOS); do \
	        $(MAKE) --no-print-directory $@-$$level-$$change || failed=$$((failed + 1)); \
	    done; \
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

# Whole runs, first those of the partitions, a few at once; then the top and
# each ECO's top, a few at once, since each top's levels check needs the
# partitions' reports complete; then the project's own checks that the
# included makefiles list, side by side: scan shift, four-state, flat timing
# and the targets that sign-off does not measure, of the released levels and
# of each ECO. Each run and check writes its log and exit status under
# build/signoff, every one runs, and any failure fails the target at the
# end. After a change that moves the main figures, SIGNOFF_ARGS=--record
# renews runs/signoff.csv.
SIGNOFF_INPUTS := $(foreach level,$(LEVELS),$(BUILD_DIR)/$(level)/final.def $(BUILD_DIR)/$(level)/final.gds)
ECO_INPUTS     := $(foreach change,$(ECOS),$(ECO_OUTPUTS_$(change)) $(ECO_SRC_$(change))/design.json)
ECO_SIGNOFFS   := $(foreach change,$(ECOS),$(ECO_SIGNOFF_$(change)))
PARTITION_SIGNOFFS := $(PARTITIONS) $(foreach change,$(ECOS),$(ECO_PARTITION_SIGNOFFS_$(change)))
TOP_SIGNOFFS   := sumas_irc $(ECO_SIGNOFFS)
SIGNOFF_DIR    := $(BUILD_DIR)/signoff
CHECK_LOG_DIR  := $(SIGNOFF_DIR)/checks

# ECO_CHECKS is filled further down, so this list is expanded late.
PROJECT_CHECKS  = $(FLOW_CHECKS) $(ECO_CHECKS)
SIGNOFF_STATUS  = $(foreach name,$(PARTITION_SIGNOFFS) $(TOP_SIGNOFFS),$(SIGNOFF_DIR)/$(name).status) \
                  $(foreach check,$(PROJECT_CHECKS),$(CHECK_LOG_DIR)/$(check).status)

# A top's whole run with -j 4 peaks at about 14 GB of memory, so three fit
# in 48 GiB. A solver's run peaks at about 11 GB, and seven partition runs
# at once, four of them the solver's, ran out of memory, so three at once.
# The project checks need at most 4 GB each.
SIGNOFF_PARTITIONS_AT_ONCE ?= 3
SIGNOFF_TOPS_AT_ONCE   ?= 3
SIGNOFF_CHECKS_AT_ONCE ?= 8

# $(1) configurations, $(2) runs at once
signoff_runs = printf '%s\n' $(1) | xargs -P $(2) -I {} sh -c \
    'signoff run signoff/{}.toml -j $(THREADS) $(SIGNOFF_ARGS) > $(SIGNOFF_DIR)/{}.log 2>&1; \
     echo $$? > $(SIGNOFF_DIR)/{}.status'

# The top's committed views are compared with their builds.
signoff: $(SIGNOFF_INPUTS) views signoff/sumas_irc.bumps.toml $(HANDOFF_COMMITTED) $(ECO_INPUTS)
	@test -n "$(FLOW_CHECKS)" || { echo "no project checks are listed"; exit 1; }
	@mkdir -p $(CHECK_LOG_DIR)
	@rm -f $(SIGNOFF_STATUS)

	@$(call signoff_runs,$(PARTITION_SIGNOFFS),$(SIGNOFF_PARTITIONS_AT_ONCE))
	@for name in $(PARTITION_SIGNOFFS); do tail -1 $(SIGNOFF_DIR)/$$name.log; done

	@$(call signoff_runs,$(TOP_SIGNOFFS),$(SIGNOFF_TOPS_AT_ONCE))
	@for name in $(TOP_SIGNOFFS); do tail -1 $(SIGNOFF_DIR)/$$name.log; done

	@printf '%s\n' $(PROJECT_CHECKS) | xargs -P $(SIGNOFF_CHECKS_AT_ONCE) -I {} sh -c \
	    '$(MAKE) --no-print-directory {} > $(CHECK_LOG_DIR)/{}.log 2>&1; echo $$? > $(CHECK_LOG_DIR)/{}.status'
	@for check in $(PROJECT_CHECKS); do \
	    echo "== $$check"; \
	    cat $(CHECK_LOG_DIR)/$$check.log; \
	    [ "$$(cat $(CHECK_LOG_DIR)/$$check.status)" = 0 ] || echo "== $$check FAILED"; \
	done

	@failed=0; \
	for status in $(SIGNOFF_STATUS); do \
	    [ "$$(cat $$status 2>/dev/null)" = 0 ] || failed=$$((failed + 1)); \
	done; \
	echo "signoff: $$failed of $(words $(SIGNOFF_STATUS)) runs and checks failed"; \
	[ $$failed -eq 0 ]

$(addprefix signoff-,$(LEVELS)): signoff-%:
	signoff run signoff/$*.toml -j $(THREADS)

# ----------------------------------------------------------------------------
# Project checks on the ECO layouts
# ----------------------------------------------------------------------------
# The released checks run again on each ECO's top with the released
# partitions and PHY, each through its own rule with the ECO's files and an
# output folder under the ECO's build folder.
ECO_CHECK_KINDS := scan_shift fourstate fourstate-final flat_timing targets-layout targets-slvt targets-ir

# A change with spare cells also checks its own partitions and its spares.
ECO_PARTITION_KINDS := $(foreach block,$(PARTITIONS),scan_shift-$(block) fourstate-final-$(block) \
                       targets-layout-$(block)) targets-spares

# A change made in metal through the spares checks the top's spares; its
# partitions are those of the change that placed theirs.
# $(1) change
define eco_check_rules
ECO_PART_DIR_$(1)  := $(if $(ECO_LEVELS_$(1)),$(ECO_DIR_$(1)),$(if $(ECO_PARTITIONS_$(1)),$(ECO_ROOT)/$(ECO_PARTITIONS_$(1)),$(BUILD_DIR)))
ECO_KINDS_$(1)     := $(ECO_CHECK_KINDS) $(if $(ECO_LEVELS_$(1)),$(ECO_PARTITION_KINDS)) \
                      $(if $(ECO_METAL_$(1)),targets-spares-$(ECO_METAL_$(1))) \
                      $(if $(ECO_SWAP_$(1)),$(addprefix gds-layers-,$(ECO_LEVELS_$(1))))
ECO_CHECK_SIM_$(1) = SIM_CHECKS_DIR=$$(ECO_DIR_$(1))/checks \
    SIM_NETLISTS_irc_lane=$$(ECO_PART_DIR_$(1))/irc_lane/final.v \
    SIM_NETLISTS_irc_solver=$$(ECO_PART_DIR_$(1))/irc_solver/final.v \
    SIM_NETLISTS_sumas_irc="$$(ECO_BUILD_$(1))/final.v $$(foreach block,$$(PARTITIONS),$$(ECO_PART_DIR_$(1))/$$(block)/final.v)"
ECO_LAYOUTS_$(1)   := sumas_irc=$$(ECO_BUILD_$(1))/final.def \
    $(if $(ECO_LEVELS_$(1))$(ECO_PARTITIONS_$(1)),$$(foreach block,$$(PARTITIONS),$$(block)=$$(ECO_PART_DIR_$(1))/$$(block)/final.def))
ECO_RUNS_$(1)      := sumas_irc=$$(BUILD_DIR)/signoff/$$(ECO_SIGNOFF_$(1)) \
    $(foreach name,$(ECO_PARTITION_SIGNOFFS_$(or $(ECO_PARTITIONS_$(1)),$(1))),\
        $(name:_$(or $(ECO_PARTITIONS_$(1)),$(1))=)=$$(BUILD_DIR)/signoff/$(name)) \
    $(ECO_CARRIED_RUNS_$(1))

ECO_CHECKS += $$(addprefix eco-$(1)-,$$(ECO_KINDS_$(1)))

.PHONY: eco-checks-$(1) $$(addprefix eco-$(1)-,$$(ECO_KINDS_$(1)))

eco-checks-$(1): $$(ECO_OUTPUTS_$(1)) $$(ECO_SRC_$(1))/design.json
	@failed=0; \
	for kind in $$(ECO_KINDS_$(1)); do \
	    echo "== eco-$(1)-$$$$kind"; \
	    $$(MAKE) --no-print-directory eco-$(1)-$$$$kind || { failed=$$$$((failed + 1)); echo "== eco-$(1)-$$$$kind FAILED"; }; \
	done; \
	echo "eco-checks-$(1): $$$$failed of $$(words $$(ECO_KINDS_$(1))) checks failed"; \
	[ $$$$failed -eq 0 ]

# Chain lengths are traced from the ECO's netlist, whose chains the ECO
# stage changed.
eco-$(1)-scan_shift:
	@$$(MAKE) --no-print-directory scan_shift-sumas_irc $$(ECO_CHECK_SIM_$(1))

eco-$(1)-fourstate:
	@test -f $$(ECO_SRC_$(1))/design.json || { echo "fourstate $(1): FAIL (no $$(ECO_SRC_$(1))/design.json)"; exit 1; }
	@$$(MAKE) --no-print-directory fourstate-sumas_irc $$(ECO_CHECK_SIM_$(1)) \
	    FOURSTATE_FILES_sumas_irc="$$(ECO_SRC_$(1))/tb/tb_phy_pkg.sv $$(ECO_SRC_$(1))/tb/frontend_phy_model.sv \
	    $$$$(python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $$(ECO_SRC_$(1))/design.json)"

eco-$(1)-fourstate-final:
	@$$(MAKE) --no-print-directory fourstate-final-sumas_irc $$(ECO_CHECK_SIM_$(1))

eco-$(1)-flat_timing:
	@$$(MAKE) --no-print-directory flat_timing FLAT_TIMING_DIR=$$(ECO_DIR_$(1))/flat_timing \
	    FLAT_NETLIST_sumas_irc=$$(ECO_BUILD_$(1))/final.v FLAT_SPEF_sumas_irc=$$(ECO_BUILD_$(1))/final.spef \
	    $$(foreach block,$$(PARTITIONS),FLAT_NETLIST_$$(block)=$$(ECO_PART_DIR_$(1))/$$(block)/final.v \
	        FLAT_SPEF_$$(block)=$$(ECO_PART_DIR_$(1))/$$(block)/final.spef)

# The floorplan check reads the ECO's synthesis for its clock gate count.
eco-$(1)-targets-layout:
	@$$(MAKE) --no-print-directory targets-layout-sumas_irc TARGETS_BUILD=$$(ECO_DIR_$(1)) \
	    TARGETS_LOGS=$$(ECO_DIR_$(1))/targets

eco-$(1)-targets-slvt:
	@$$(MAKE) --no-print-directory targets-slvt TARGETS_LAYOUTS="$$(ECO_LAYOUTS_$(1))"

# The drop shares need the ECO's own whole sign-off runs beside the
# partitions' runs, so this fails until those runs have been made.
eco-$(1)-targets-ir:
	@$$(MAKE) --no-print-directory targets-ir TARGETS_LAYOUTS="$$(ECO_LAYOUTS_$(1))" \
	    TARGETS_RUNS="$$(ECO_RUNS_$(1))"

# The partitions of a change with spares, each with its own files
$$(foreach block,$$(PARTITIONS),eco-$(1)-scan_shift-$$(block)): eco-$(1)-scan_shift-%:
	@$$(MAKE) --no-print-directory scan_shift-$$* $$(ECO_CHECK_SIM_$(1))

$$(foreach block,$$(PARTITIONS),eco-$(1)-fourstate-final-$$(block)): eco-$(1)-fourstate-final-%:
	@$$(MAKE) --no-print-directory fourstate-final-$$* $$(ECO_CHECK_SIM_$(1))

$$(foreach block,$$(PARTITIONS),eco-$(1)-targets-layout-$$(block)): eco-$(1)-targets-layout-%:
	@$$(MAKE) --no-print-directory targets-layout-$$* TARGETS_BUILD=$$(ECO_DIR_$(1)) \
	    TARGETS_LOGS=$$(ECO_DIR_$(1))/targets

eco-$(1)-targets-spares:
	@$$(MAKE) --no-print-directory targets-spares SPARES_BUILD=$$(ECO_DIR_$(1))

# A swap of threshold flavors may change the implant layers alone, so
# each level's GDS is compared with its start's layer by layer.
$$(foreach level,$$(ECO_LEVELS_$(1)),eco-$(1)-gds-layers-$$(level)): eco-$(1)-gds-layers-%:
	@$$(MAKE) --no-print-directory targets-gds-layers GDS_LAYERS_OLD=$$(SWAP_START_$(1)_$$*)/final.gds \
	    GDS_LAYERS_NEW=$$(ECO_DIR_$(1))/$$*/final.gds GDS_LAYERS_TOP=$$*

eco-$(1)-targets-spares-$(ECO_METAL_$(1)):
	@$$(MAKE) --no-print-directory targets-spares-$(ECO_METAL_$(1)) SPARES_BUILD=$$(ECO_DIR_$(1)) \
	    SPARES_PARTS=$$(ECO_PART_DIR_$(1))
endef

ECO_CHECKS :=
$(foreach change,$(ECOS),$(eval $(call eco_check_rules,$(change))))

.PHONY: eco-checks

eco-checks: $(foreach change,$(ECOS),eco-checks-$(change))

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------
CI_STEPS := $(foreach level,$(LEVELS),ci-design-$(level)) $(foreach change,$(ECOS),ci-design-eco-$(change)) \
            ci-place-irc_lane ci-equivalence-irc_lane \
            $(foreach level,$(LEVELS),ci-early-$(level)) \
            ci-floorplan-check

CI_LOG_DIR       := $(BUILD_DIR)/ci
CI_STEPS_AT_ONCE ?= 4

# Steps that lay out or read a level run one after another in one job, the
# top's early run last since its synthesis reads both partitions' views.
# Each step's make rewrites the stage stamps of the layout that it needs,
# and two makes must never write one stamp at once.
CI_LAYOUT_STEPS := ci-place-irc_lane ci-equivalence-irc_lane ci-early-irc_lane ci-floorplan-check \
                   ci-early-irc_solver ci-early-sumas_irc
CI_DESIGN_STEPS := ci-design-sumas_irc ci-design-irc_solver $(filter-out ci-design-sumas_irc ci-design-irc_solver \
                   $(CI_LAYOUT_STEPS),$(CI_STEPS))

# The layout job and the design runs, longest first, go side by side, each
# step with its output in its own log. The logs are printed in the order of
# CI_STEPS.
ci: | $(BUILD_DIR)
	@rm -rf $(CI_LOG_DIR)
	@$(MAKE) --no-print-directory -j $(CI_STEPS_AT_ONCE) ci-run-layout $(addprefix ci-run-,$(CI_DESIGN_STEPS))
	@passed=0; failed=0; \
	for step in $(CI_STEPS); do \
	    echo "== $$step ($$(cat $(CI_LOG_DIR)/$$step.seconds 2>/dev/null) s)"; \
	    cat $(CI_LOG_DIR)/$$step.log; \
	    if [ "$$(cat $(CI_LOG_DIR)/$$step.status 2>/dev/null)" = 0 ]; then \
	        passed=$$((passed + 1)); \
	    else \
	        failed=$$((failed + 1)); echo "== $$step FAILED"; \
	    fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

.PHONY: ci-run-layout $(addprefix ci-run-,$(CI_STEPS))

ci-run-layout:
	@for step in $(CI_LAYOUT_STEPS); do \
	    $(MAKE) --no-print-directory ci-run-$$step; \
	done

# A failing step stops none of the others.
$(addprefix ci-run-,$(CI_STEPS)): ci-run-%: | $(BUILD_DIR)
	@mkdir -p $(CI_LOG_DIR)
	@start=$$(date +%s); \
	$(MAKE) --no-print-directory $* > $(CI_LOG_DIR)/$*.log 2>&1; \
	echo $$? > $(CI_LOG_DIR)/$*.status; \
	echo $$(($$(date +%s) - start)) > $(CI_LOG_DIR)/$*.seconds

CI_SIGNOFF_CHECKS := lock,design,bench,mutants,coverage

$(addprefix ci-design-,$(LEVELS)): ci-design-%:
	signoff run signoff/$*.toml -j $(THREADS) --only $(CI_SIGNOFF_CHECKS) --out $(BUILD_DIR)/signoff/$*.design

# Each ECO's configuration judges its patched copy of the RTL and bench.
$(foreach change,$(ECOS),ci-design-eco-$(change)): ci-design-eco-%: $$(ECO_SRC_$$*)/design.json
	signoff run signoff/$(ECO_SIGNOFF_$*).toml -j $(THREADS) --only lock,design,bench \
	    --out $(BUILD_DIR)/signoff/$(ECO_SIGNOFF_$*).design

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
