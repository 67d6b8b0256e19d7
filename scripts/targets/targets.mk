# ============================================================================
# targets.mk
# Targets that sign-off does not measure
# ============================================================================

TARGETS_DIR      := scripts/targets
TARGETS_PYTHON   ?= python3 -B
TARGETS_BUILD    ?= $(BUILD_DIR)
TARGETS_REPORTS  ?= $(BUILD_DIR)/signoff

TARGETS_SLVT     = $(TARGETS_PYTHON) $(TARGETS_DIR)/slvt_share.py --build $(TARGETS_BUILD)
TARGETS_IR       = $(TARGETS_PYTHON) $(TARGETS_DIR)/ir_share.py --build $(TARGETS_BUILD) \
                   --reports $(TARGETS_REPORTS)

.PHONY: targets targets-slvt targets-ir

# Both run, and either failure fails the target
targets:
	@failed=0; \
	$(TARGETS_SLVT) || failed=$$((failed + 1)); \
	$(TARGETS_IR) || failed=$$((failed + 1)); \
	[ $$failed -eq 0 ]

targets-slvt:
	@$(TARGETS_SLVT)

targets-ir:
	@$(TARGETS_IR)

# Run after the levels' whole sign-off runs
FLOW_CHECKS += targets
