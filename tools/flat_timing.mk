# ============================================================================
# flat_timing.mk
# Flat timing across the levels with the PHY
# ============================================================================

ifndef ROUTER
include tools/tools.mk
endif

BUILD_DIR              ?= build
FLAT_TIMING_DIR        ?= $(BUILD_DIR)/flat_timing
FLAT_TIMING_LEVELS     := sumas_irc irc_lane irc_solver
FLAT_TIMING_MODES      ?= func shift
FLAT_TIMING_CORNERS    ?= slow fast
FLAT_TIMING_SCRIPTS    := scripts/flat_timing
FLAT_PHY_LIB_slow      ?= views/phy/frontend_phy_slow.lib
FLAT_PHY_LIB_fast      ?= views/phy/frontend_phy_fast.lib
FLAT_SDC_func          ?= constraints/sumas_irc.func.sdc
FLAT_SDC_shift         ?= constraints/sumas_irc.shift.sdc

# Extraction can leave out a net whose pins abut; more than a few such nets
# means a SPEF that belongs to another netlist.
FLAT_UNANNOTATED_LIMIT ?= 10

# ----------------------------------------------------------------------------
# Inputs by level
# ----------------------------------------------------------------------------
# Each level is timed from its latest stage, with the routed SPEF of that
# stage where the flow wrote one, else with wires estimated from placement.
flat_stage = $(or $(firstword $(foreach stage,final routed placed,$(if $(wildcard $(BUILD_DIR)/$(1)/$(stage).v),$(stage)))),placed)

$(foreach level,$(FLAT_TIMING_LEVELS),$(eval FLAT_STAGE_$(level) ?= $(call flat_stage,$(level))))
$(foreach level,$(FLAT_TIMING_LEVELS),$(eval FLAT_NETLIST_$(level) ?= $(BUILD_DIR)/$(level)/$(FLAT_STAGE_$(level)).v))
$(foreach level,$(FLAT_TIMING_LEVELS),$(eval FLAT_LAYOUT_$(level) ?= $(BUILD_DIR)/$(level)/$(FLAT_STAGE_$(level)).odb))
$(foreach level,$(FLAT_TIMING_LEVELS),$(eval FLAT_ROUTED_SPEF_$(level) ?= $(wildcard $(BUILD_DIR)/$(level)/$(FLAT_STAGE_$(level)).spef)))
$(foreach level,$(FLAT_TIMING_LEVELS),$(eval FLAT_SPEF_$(level) ?= $(or $(FLAT_ROUTED_SPEF_$(level)),$(FLAT_TIMING_DIR)/$(level).estimated.spef)))
$(foreach level,$(FLAT_TIMING_LEVELS),$(eval FLAT_PARASITICS_$(level) ?= $(if $(FLAT_ROUTED_SPEF_$(level)),extracted,estimated)))

# Clocks are propagated only once every level has its tree.
FLAT_TREE_BUILT ?= $(if $(filter placed,$(foreach level,$(FLAT_TIMING_LEVELS),$(FLAT_STAGE_$(level)))),0,1)

flat_env = PLATFORM_DIR=$(PLATFORM_DIR) FLAT_THREADS=1 \
           FLAT_TOOL_HOOKS=tools/flat_timing.tcl \
           FLAT_TREE_BUILT=$(FLAT_TREE_BUILT) \
           FLAT_UNANNOTATED_LIMIT=$(FLAT_UNANNOTATED_LIMIT) \
           FLAT_SDC_func=$(FLAT_SDC_func) FLAT_SDC_shift=$(FLAT_SDC_shift) \
           FLAT_PHY_LIB_slow=$(FLAT_PHY_LIB_slow) FLAT_PHY_LIB_fast=$(FLAT_PHY_LIB_fast) \
           $(foreach level,$(FLAT_TIMING_LEVELS),FLAT_STAGE_$(level)=$(FLAT_STAGE_$(level)) \
               FLAT_NETLIST_$(level)=$(FLAT_NETLIST_$(level)) FLAT_SPEF_$(level)=$(FLAT_SPEF_$(level)) \
               FLAT_PARASITICS_$(level)=$(FLAT_PARASITICS_$(level)))

# ----------------------------------------------------------------------------
# Estimated parasitics
# ----------------------------------------------------------------------------
.SECONDEXPANSION:

$(FLAT_TIMING_DIR)/%.estimated.spef: $$(FLAT_LAYOUT_$$*) $(FLAT_TIMING_SCRIPTS)/estimate_parasitics.tcl
	@mkdir -p $(@D)
	@env PLATFORM_DIR=$(PLATFORM_DIR) FLAT_THREADS=1 FLAT_LAYOUT=$< FLAT_SPEF=$@.new \
	    FLAT_PHY_LIB=$(FLAT_PHY_LIB_slow) \
	    $(ROUTER) -exit $(FLAT_TIMING_SCRIPTS)/estimate_parasitics.tcl > $(FLAT_TIMING_DIR)/$*.estimate.log 2>&1 \
	    || { tail -20 $(FLAT_TIMING_DIR)/$*.estimate.log; exit 1; }
	@mv $@.new $@

# ----------------------------------------------------------------------------
# Sessions
# ----------------------------------------------------------------------------
# One session for each mode and corner, as sign-off times them, all four at
# once on one thread each. Every session runs, and any fault fails the target.
.PHONY: flat_timing

FLAT_ESTIMATES := $(foreach level,$(FLAT_TIMING_LEVELS),$(if $(filter estimated,$(FLAT_PARASITICS_$(level))),$(FLAT_SPEF_$(level))))

flat_timing: $(FLAT_ESTIMATES)
	@mkdir -p $(FLAT_TIMING_DIR)
	@for mode in $(FLAT_TIMING_MODES); do \
	    for corner in $(FLAT_TIMING_CORNERS); do \
	        env $(flat_env) FLAT_MODE=$$mode FLAT_CORNER=$$corner \
	            $(ROUTER) -exit $(FLAT_TIMING_SCRIPTS)/flat_timing.tcl \
	            > $(FLAT_TIMING_DIR)/$$mode.$$corner.log 2>&1 & \
	    done; \
	done; \
	wait
	@failed=0; sessions=0; \
	for mode in $(FLAT_TIMING_MODES); do \
	    for corner in $(FLAT_TIMING_CORNERS); do \
	        log=$(FLAT_TIMING_DIR)/$$mode.$$corner.log; sessions=$$((sessions + 1)); \
	        grep -E "^(setup|hold) " $$log; \
	        grep -E "^fault: " $$log | head -5; \
	        grep -E "^FLAT TIMING .* PASS$$" $$log || { failed=$$((failed + 1)); echo "flat timing $$mode $$corner: FAIL ($$log)"; }; \
	    done; \
	done; \
	echo "flat timing: $$failed of $$sessions sessions failed"; \
	[ $$failed -eq 0 ]
