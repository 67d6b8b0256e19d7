# ============================================================================
# targets.mk
# Targets that sign-off does not measure
# ============================================================================

TARGETS_DIR      := scripts/targets
TARGETS_PYTHON   ?= python3 -B
TARGETS_BUILD    ?= $(BUILD_DIR)
TARGETS_REPORTS  ?= $(BUILD_DIR)/signoff
TARGETS_LOGS     ?= $(BUILD_DIR)/targets
TARGETS_LEVELS   := irc_lane irc_solver sumas_irc

# A level's layout or sign-off run from elsewhere, as LEVEL=PATH words
TARGETS_LAYOUTS  ?=
TARGETS_RUNS     ?=

TARGETS_SLVT     = $(TARGETS_PYTHON) $(TARGETS_DIR)/slvt_share.py --build $(TARGETS_BUILD) \
                   $(addprefix --layout ,$(TARGETS_LAYOUTS))
TARGETS_IR       = $(TARGETS_PYTHON) $(TARGETS_DIR)/ir_share.py --build $(TARGETS_BUILD) \
                   --reports $(TARGETS_REPORTS) $(addprefix --layout ,$(TARGETS_LAYOUTS)) \
                   $(addprefix --report ,$(TARGETS_RUNS))

.PHONY: targets targets-slvt targets-ir targets-layout $(addprefix targets-layout-,$(TARGETS_LEVELS))

# Every part runs, and any failure fails the target
targets:
	@failed=0; \
	$(TARGETS_SLVT) || failed=$$((failed + 1)); \
	$(TARGETS_IR) || failed=$$((failed + 1)); \
	$(MAKE) --no-print-directory targets-layout || failed=$$((failed + 1)); \
	echo "targets: $$failed of 3 parts failed"; \
	[ $$failed -eq 0 ]

targets-slvt:
	@$(TARGETS_SLVT)

targets-ir:
	@$(TARGETS_IR)

# ----------------------------------------------------------------------------
# Final layouts
# ----------------------------------------------------------------------------
# Aspect, utilization, channels, the PHY's halo and keep-out and the rest of
# the floorplan check, on each level's final layout with its routed wires.
targets-layout:
	@failed=0; \
	for level in $(TARGETS_LEVELS); do \
	    $(MAKE) --no-print-directory targets-layout-$$level || failed=$$((failed + 1)); \
	done; \
	echo "targets layout: $$failed of $(words $(TARGETS_LEVELS)) levels failed"; \
	[ $$failed -eq 0 ]

# The layout is tested here rather than made a prerequisite, so that a
# missing one fails the check instead of starting the flow.
$(addprefix targets-layout-,$(TARGETS_LEVELS)): targets-layout-%:
	@test -f $(TARGETS_BUILD)/$*/final.def || { echo "targets layout $*: FAIL (no $(TARGETS_BUILD)/$*/final.def)"; exit 1; }
	@mkdir -p $(TARGETS_LOGS)
	@env FLOW_DIR=$(FLOW_DIR) PLATFORM_DIR=$(PLATFORM_DIR) MACRO_LEFS="$(MACRO_LEFS_$*)" \
	    SYNTH_NETLIST=$(abspath $(TARGETS_BUILD)/$*/synth.v) \
	    CHECK_DEF=$(abspath $(TARGETS_BUILD)/$*/final.def) openroad -no_init -exit scripts/check_floorplan.tcl \
	    > $(TARGETS_LOGS)/$*.layout.log 2>&1; \
	status=$$?; \
	grep -E '^(PASS|FAIL|  chain|$* floorplan)' $(TARGETS_LOGS)/$*.layout.log; \
	if [ $$status -ne 0 ] || ! grep -qx '$* floorplan: [0-9]* passed, 0 failed' $(TARGETS_LOGS)/$*.layout.log; then \
	    echo "targets layout $*: FAIL (exit $$status, $(TARGETS_LOGS)/$*.layout.log)"; \
	    exit 1; \
	fi

# Run after the levels' whole sign-off runs
FLOW_CHECKS += targets
