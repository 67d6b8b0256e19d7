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
FLAT_TIMING_SCRIPT     := scripts/flat_timing/flat_timing.tcl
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
# The final stage writes each level's netlist and its extracted parasitics.
$(foreach level,$(FLAT_TIMING_LEVELS),$(eval FLAT_NETLIST_$(level) ?= $(BUILD_DIR)/$(level)/final.v))
$(foreach level,$(FLAT_TIMING_LEVELS),$(eval FLAT_SPEF_$(level) ?= $(BUILD_DIR)/$(level)/final.spef))

flat_env = PLATFORM_DIR=$(PLATFORM_DIR) FLAT_THREADS=1 FLAT_DIR=$(FLAT_TIMING_DIR) \
           FLAT_TOOL_HOOKS=tools/flat_timing.tcl \
           FLAT_UNANNOTATED_LIMIT=$(FLAT_UNANNOTATED_LIMIT) \
           FLAT_SDC_func=$(FLAT_SDC_func) FLAT_SDC_shift=$(FLAT_SDC_shift) \
           FLAT_PHY_LIB_slow=$(FLAT_PHY_LIB_slow) FLAT_PHY_LIB_fast=$(FLAT_PHY_LIB_fast) \
           $(foreach level,$(FLAT_TIMING_LEVELS),FLAT_NETLIST_$(level)=$(FLAT_NETLIST_$(level)) \
               FLAT_SPEF_$(level)=$(FLAT_SPEF_$(level)))

# ----------------------------------------------------------------------------
# Sessions
# ----------------------------------------------------------------------------
# One session for each mode and corner, as sign-off times them, all four at
# once on one thread each. Every session runs, and any fault fails the target.
.PHONY: flat_timing

flat_timing:
	@mkdir -p $(FLAT_TIMING_DIR)
	@for mode in $(FLAT_TIMING_MODES); do \
	    for corner in $(FLAT_TIMING_CORNERS); do \
	        env $(flat_env) FLAT_MODE=$$mode FLAT_CORNER=$$corner \
	            $(ROUTER) -exit $(FLAT_TIMING_SCRIPT) \
	            > $(FLAT_TIMING_DIR)/$$mode.$$corner.log 2>&1 & \
	    done; \
	done; \
	wait
	@failed=0; sessions=0; \
	printf '%-6s %-5s %-4s %10s %10s  %s\n' check mode corner WNS TNS "worst path"; \
	for mode in $(FLAT_TIMING_MODES); do \
	    for corner in $(FLAT_TIMING_CORNERS); do \
	        log=$(FLAT_TIMING_DIR)/$$mode.$$corner.log; sessions=$$((sessions + 1)); \
	        grep -E "^(setup|hold) " $$log; \
	        grep -E "^fault: " $$log | head -5; \
	        grep -qE "^FLAT TIMING .* PASS$$" $$log || { failed=$$((failed + 1)); echo "flat timing $$mode $$corner: FAIL ($$log)"; }; \
	    done; \
	done; \
	echo "flat timing: $$failed of $$sessions sessions failed"; \
	[ $$failed -eq 0 ]

# Run after the levels' whole sign-off runs
FLOW_CHECKS += flat_timing
