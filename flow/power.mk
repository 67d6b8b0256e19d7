# ============================================================================
# power.mk
# Threshold-voltage swap on any level's signed-off layout
# ============================================================================

# A change that sets ECO_SWAP_NAME swaps cells to their RVT twins at each of
# its levels (ECO_LEVELS_NAME). Every level starts from its newest layout of
# the chain and from the parasitics that sign-off extracts from it with the
# start's own configuration (ECO_SWAP_START_SIGNOFF_LEVEL). The top's stage
# times against the partitions' views of the same change, so it runs after
# theirs.

SWAP_STAGE_INPUTS = $(FLOW_KIT) flow/$(1)/setup.tcl flow/$(1)/spares.tcl flow/common/run_vt_swap.tcl \
                    constraints/$(1).func.sdc constraints/$(1).shift.sdc
SWAP_CORNER_CODES := slow:SS typical:TT fast:FF

# The margins are derived in the specification, section 17.3.
SWAP_SETUP_MARGIN   ?= 30
SWAP_CONTROL_MARGIN ?= 170
SWAP_HOLD_MARGIN    ?= 10
SWAP_THRESHOLDS     ?= 400 250 170 100 70 50 40 30

# $(1) change, $(2) level
define eco_swap_rules
SWAP_START_$(1)_$(2)   := $(or $(ECO_LAST_$(2)),$(BUILD_DIR)/$(2))
SWAP_VIEWS_$(1)_$(2)   := $(if $(filter sumas_irc,$(2)),$(foreach block,$(PARTITIONS),$(ECO_ROOT)/$(1)/$(block)/$(block)))
SWAP_LEFS_$(1)_$(2)    := $(if $(filter sumas_irc,$(2)),$$(addprefix $(CURDIR)/,$$(addsuffix .lef,$$(SWAP_VIEWS_$(1)_$(2)))) \
                              $(CURDIR)/views/phy/frontend_phy.lef,$(MACRO_LEFS_$(2)))
SWAP_PARTS_$(1)_$(2)   := $$(patsubst %/,%/final.gds,$$(dir $$(SWAP_VIEWS_$(1)_$(2))))
SWAP_SIGNOFF_$(1)_$(2) := $(ECO_ROOT)/$(1)/$(2)/start_signoff
SWAP_START_ROOT_$(1)    := $(ECO_ROOT)/$(ECO_SWAP_START_PARTITIONS_$(1))
SWAP_START_FILES_$(1)_$(2) := $$(SWAP_START_$(1)_$(2))/final.def $$(SWAP_START_$(1)_$(2))/final.gds \
                              $(if $(filter sumas_irc,$(2)),$(ECO_SRC_$(ECO_PREVIOUS_$(1)))/design.json \
                                  $(foreach block,$(PARTITIONS),$(addprefix $(ECO_ROOT)/$(ECO_SWAP_START_PARTITIONS_$(1))/$(block)/,\
                                      final.gds $(block).lef $(block)_slow.lib $(block)_typical.lib $(block)_fast.lib)))
ECO_LAST_$(2)          := $(ECO_ROOT)/$(1)/$(2)

# ----------------------------------------------------------------------------
# Sign-off parasitics of the start layout
# ----------------------------------------------------------------------------
$(ECO_ROOT)/$(1)/$(2)/start_signoff/parasitics/SS.spef: $$(SWAP_START_FILES_$(1)_$(2)) \
        signoff/$(ECO_SWAP_START_SIGNOFF_$(2)).toml
	@mkdir -p $(ECO_ROOT)/$(1)/$(2)
	signoff run signoff/$(ECO_SWAP_START_SIGNOFF_$(2)).toml -j $$(THREADS) --only parasitics \
	    --out $$(SWAP_SIGNOFF_$(1)_$(2)) > $(ECO_ROOT)/$(1)/$(2)/start_signoff.log 2>&1 \
	    || { tail -20 $(ECO_ROOT)/$(1)/$(2)/start_signoff.log; exit 1; }
	@test -s $$(SWAP_SIGNOFF_$(1)_$(2))/parasitics/FF.spef || { echo "no FF parasitics"; exit 1; }

# ----------------------------------------------------------------------------
# Stage
# ----------------------------------------------------------------------------
$(ECO_ROOT)/$(1)/$(2)/swap.inputs: $$(call SWAP_STAGE_INPUTS,$(2)) \
                                   $$(foreach view,$$(SWAP_VIEWS_$(1)_$(2)),$$(view).lef \
                                     $$(foreach corner,$$(FLOW_CORNERS),$$(view)_$$(corner).lib)) flow-always
	@mkdir -p $$(@D)
	@echo "margins $$(SWAP_SETUP_MARGIN) $$(SWAP_CONTROL_MARGIN) $$(SWAP_HOLD_MARGIN) thresholds $$(SWAP_THRESHOLDS)" > $$@.new
	@sha256sum $$(filter-out flow-always,$$^) >> $$@.new
	@cmp -s $$@.new $$@ && rm $$@.new || mv $$@.new $$@

$(ECO_ROOT)/$(1)/$(2)/final.odb: $$(SWAP_START_$(1)_$(2))/final.odb $(ECO_ROOT)/$(1)/$(2)/swap.inputs \
                                 $(ECO_ROOT)/$(1)/$(2)/start_signoff/parasitics/SS.spef
	env $$(call flow_env,$(2)) BUILD_DIR=$(CURDIR)/$$(@D) BUILD_ROOT=$(CURDIR)/$(ECO_ROOT)/$(1) \
	    CORNERS="$$(FLOW_TIMING_CORNERS)" START_DB=$(CURDIR)/$$(SWAP_START_$(1)_$(2))/final.odb \
	    SHIFT_SDC=$(CURDIR)/constraints/$(2).shift.sdc SPEF_DIR=$(CURDIR)/$$(SWAP_SIGNOFF_$(1)_$(2))/parasitics \
	    SWAP_SETUP_MARGIN=$$(SWAP_SETUP_MARGIN) SWAP_CONTROL_MARGIN=$$(SWAP_CONTROL_MARGIN) \
	    SWAP_HOLD_MARGIN=$$(SWAP_HOLD_MARGIN) \
	    SWAP_THRESHOLDS="$$(SWAP_THRESHOLDS)" \
	    $$(ROUTER) -exit flow/common/run_vt_swap.tcl > $$(@D)/swap.log 2>&1 \
	    || (tail -20 $$(@D)/swap.log; exit 1)
	@grep '^swap: ' $$(@D)/swap.log

$(ECO_ROOT)/$(1)/$(2)/swap.rpt: $(ECO_ROOT)/$(1)/$(2)/final.odb ;

# The logic is unchanged, so the level's synthesis is the start's.
$(call eco_level_files,$(1),$(2),SWAP)

# ----------------------------------------------------------------------------
# Leakage by class and flavor, start and final, one corner a session
# ----------------------------------------------------------------------------
$(ECO_ROOT)/$(1)/$(2)/leakage_start/leakage_fast.tsv: $$(SWAP_START_$(1)_$(2))/final.odb $$(SWAP_START_FILES_$(1)_$(2)) \
        flow/common/leakage_report.tcl $$(call SWAP_STAGE_INPUTS,$(2))
	@mkdir -p $$(@D)
	for corner in $$(FLOW_CORNERS); do \
	    env $$(call flow_env,$(2)) BUILD_DIR=$(CURDIR)/$$(@D) BUILD_ROOT=$(CURDIR)/$$(SWAP_START_ROOT_$(1)) \
	        START_DB=$(CURDIR)/$$< CORNER=$$$$corner \
	        $$(ROUTER) -exit flow/common/leakage_report.tcl > $$(@D)/leakage_$$$$corner.log 2>&1 \
	        || (tail -20 $$(@D)/leakage_$$$$corner.log; exit 1); \
	done

$(ECO_ROOT)/$(1)/$(2)/leakage_final/leakage_fast.tsv: $(ECO_ROOT)/$(1)/$(2)/final.odb \
        flow/common/leakage_report.tcl
	@mkdir -p $$(@D)
	for corner in $$(FLOW_CORNERS); do \
	    env $$(call flow_env,$(2)) BUILD_DIR=$(CURDIR)/$$(@D) BUILD_ROOT=$(CURDIR)/$(ECO_ROOT)/$(1) \
	        START_DB=$(CURDIR)/$$< CORNER=$$$$corner \
	        $$(ROUTER) -exit flow/common/leakage_report.tcl > $$(@D)/leakage_$$$$corner.log 2>&1 \
	        || (tail -20 $$(@D)/leakage_$$$$corner.log; exit 1); \
	done

ECO_OUTPUTS_$(1) += $(addprefix $(ECO_ROOT)/$(1)/$(2)/,final.def final.gds final.v final.spef synth.v swap.rpt) \
                    $(ECO_ROOT)/$(1)/$(2)/leakage_start/leakage_fast.tsv \
                    $(ECO_ROOT)/$(1)/$(2)/leakage_final/leakage_fast.tsv $$(SWAP_VIEW_FILES_$(1)_$(2))

# ----------------------------------------------------------------------------
# Pictures
# ----------------------------------------------------------------------------
# Cells coloured by flavor (flow/flow.mk); the top's partitions are those
# of the change.
$(BUILD_DIR)/flavours/$(ECO_ROOT:$(BUILD_DIR)/%=%)/$(1)/$(2).png: FLAVOUR_PARTS := $(ECO_ROOT)/$(1)

doc/images/$(2)_$(1).png: $(BUILD_DIR)/flavours/$(ECO_ROOT:$(BUILD_DIR)/%=%)/$(1)/$(2).png
	convert $$< -resize $$(DOC_PICTURE)x -colors 64 $$@

.PHONY: eco-$(1)-$(2) eco-picture-$(1)-$(2)

eco-picture-$(1)-$(2): doc/images/$(2)_$(1).png

eco-picture-$(1): eco-picture-$(1)-$(2)

eco-$(1)-$(2): $(addprefix $(ECO_ROOT)/$(1)/$(2)/,final.def final.gds final.v final.spef synth.v swap.rpt) \
               $(ECO_ROOT)/$(1)/$(2)/leakage_start/leakage_fast.tsv \
               $(ECO_ROOT)/$(1)/$(2)/leakage_final/leakage_fast.tsv $$(SWAP_VIEW_FILES_$(1)_$(2))

eco-$(1): eco-$(1)-$(2)
endef
