# ============================================================================
# function.mk
# Functional change of any level's released layout
# ============================================================================

# A change that lists levels in ECO_FUNCTIONAL_NAME changes the logic of
# each of them on its newest layout of the chain, with the stage of
# flow/eco.mk (flow/common/run_eco.tcl), partitions first. The netlist
# difference is taken between the start's synthesis and the patched copy's,
# and the new cones reuse only nets of the start layout's own netlist, since
# layout repair may have rebuilt logic behind the synthesis's names.
# The change's other levels (ECO_LEVELS_NAME) are carried over from their
# newest layouts unchanged, so that the change's folder holds every level
# and the top reads its partitions there.

FUNCTION_CARRIED_FILES := final.odb final.def final.gds final.v final.spef synth.v

# $(1) change, $(2) level
define eco_function_rules
FUNCTION_START_$(1)_$(2) := $(or $(ECO_LAST_$(2)),$(BUILD_DIR)/$(2))
FUNCTION_FILES_$(1)_$(2) := $(addprefix $(ECO_ROOT)/$(1)/src/,$($(2)_FILES))
FUNCTION_VIEWS_$(1)_$(2) := $(if $(filter sumas_irc,$(2)),$(foreach block,$(PARTITIONS),$(ECO_ROOT)/$(1)/$(block)/$(block)))
FUNCTION_LEFS_$(1)_$(2)  := $(if $(filter sumas_irc,$(2)),$$(addprefix $(CURDIR)/,$$(addsuffix .lef,$$(FUNCTION_VIEWS_$(1)_$(2)))) \
                                $(CURDIR)/views/phy/frontend_phy.lef,$(MACRO_LEFS_$(2)))
FUNCTION_PARTS_$(1)_$(2) := $$(patsubst %/,%/final.gds,$$(dir $$(FUNCTION_VIEWS_$(1)_$(2))))
FUNCTION_SIGNOFF_$(1)_$(2) := $(if $(filter sumas_irc,$(2)),$(ECO_SIGNOFF_$(1)),$(filter $(2)_%,$(ECO_PARTITION_SIGNOFFS_$(1))))

ECO_LAST_$(2)            := $(ECO_ROOT)/$(1)/$(2)

# ----------------------------------------------------------------------------
# Synthesis of the patched copy
# ----------------------------------------------------------------------------
$(ECO_ROOT)/$(1)/$(2)/rtl.inputs: $(ECO_ROOT)/$(1)/src/design.json flow-always
	@mkdir -p $$(@D)
	@sha256sum $$(FUNCTION_FILES_$(1)_$(2)) > $$@.new
	@cmp -s $$@.new $$@ && rm $$@.new || mv $$@.new $$@

$$(eval $$(call synthesis_copy_rule,$(2),$(ECO_ROOT)/$(1)/$(2),$$(FUNCTION_FILES_$(1)_$(2)),$(ECO_ROOT)/$(1)/$(2)/rtl.inputs))

# ----------------------------------------------------------------------------
# Netlist difference
# ----------------------------------------------------------------------------
$(ECO_ROOT)/$(1)/$(2)/patch.tcl: $(ECO_ROOT)/$(1)/$(2)/synth.v $$(FUNCTION_START_$(1)_$(2))/synth.v \
                                 $$(FUNCTION_START_$(1)_$(2))/final.v flow/common/eco_patch.py
	python3 -B flow/common/eco_patch.py --released $$(FUNCTION_START_$(1)_$(2))/synth.v --patched $$< \
	    --layout $$(FUNCTION_START_$(1)_$(2))/final.v \
	    $$(addprefix --lef ,$$(foreach vt,R L SL,$$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$$(vt)_1x_220121a.lef) $$(MACRO_LEFS_$(2))) \
	    $$(addprefix --liberty ,$$(KIT_ALL_SLOW_LIBS)) \
	    --prefix eco_$(1) --skip-port '$$(ECO_PORTS)' --reuse layout --behind-port-buffers \
	    --jobs $$(THREADS) --tcl $$@ --report $$(@D)/patch.rpt
	@sed -n '2,12p' $$(@D)/patch.rpt

# ----------------------------------------------------------------------------
# Stage
# ----------------------------------------------------------------------------
$(ECO_ROOT)/$(1)/$(2)/eco.inputs: $$(call route_inputs,$(2)) flow/common/run_eco.tcl flow/common/eco_flops.tcl \
                                  $$(foreach view,$$(FUNCTION_VIEWS_$(1)_$(2)),$$(view).lef \
                                    $$(foreach corner,$$(FLOW_CORNERS),$$(view)_$$(corner).lib)) flow-always
	@mkdir -p $$(@D)
	@sha256sum $$(filter-out flow-always,$$^) > $$@.new
	@cmp -s $$@.new $$@ && rm $$@.new || mv $$@.new $$@

$(ECO_ROOT)/$(1)/$(2)/final.odb: $$(FUNCTION_START_$(1)_$(2))/final.odb $(ECO_ROOT)/$(1)/$(2)/patch.tcl \
                                 $(ECO_ROOT)/$(1)/$(2)/eco.inputs
	env $$(call flow_env,$(2)) BUILD_DIR=$(CURDIR)/$$(@D) BUILD_ROOT=$(CURDIR)/$(ECO_ROOT)/$(1) \
	    CORNERS="$$(FLOW_TIMING_CORNERS)" START_DB=$(CURDIR)/$$(FUNCTION_START_$(1)_$(2))/final.odb \
	    ECO_NAME=$(1) ECO_CLOCK=clk ECO_SETUP_MARGIN=$$(ECO_SETUP_MARGIN) ECO_HOLD_MARGIN=$$(ECO_HOLD_MARGIN) \
	    ECO_PATCH=$(CURDIR)/$$(@D)/patch.tcl \
	    $$(ROUTER) -exit flow/common/run_eco.tcl > $$(@D)/eco.log 2>&1 \
	    || (tail -20 $$(@D)/eco.log; exit 1)
	@grep '^eco: ' $$(@D)/eco.log

$(ECO_ROOT)/$(1)/$(2)/eco_changes.rpt: $(ECO_ROOT)/$(1)/$(2)/final.odb ;

$(call eco_level_files,$(1),$(2),FUNCTION,own synthesis)

# The frozen table names the cells that the change removed; it is written
# again after every run of the stage and committed.
signoff/$$(FUNCTION_SIGNOFF_$(1)_$(2)).frozen.toml: $(ECO_ROOT)/$(1)/$(2)/eco_changes.rpt flow/common/eco_frozen.py
	python3 -B flow/common/eco_frozen.py --start $$(FUNCTION_START_$(1)_$(2))/final.def --changes $$< \
	    --name $$(notdir $$@) > $$@.new && mv $$@.new $$@

# ----------------------------------------------------------------------------
# Pictures
# ----------------------------------------------------------------------------
$(ECO_ROOT)/$(1)/$(2)/eco.png: $(ECO_ROOT)/$(1)/$(2)/final.def $(ECO_ROOT)/$(1)/$(2)/eco_changes.rpt \
                               flow/common/eco_picture.tcl
	env QT_QPA_PLATFORM=offscreen FLOW_DIR=$$(FLOW_DIR) PLATFORM_DIR=$$(PLATFORM_DIR) \
	    MACRO_LEFS="$$(FUNCTION_LEFS_$(1)_$(2))" PICTURE_DEF=$(CURDIR)/$$< PICTURE_PNG=$(CURDIR)/$$@ \
	    PICTURE_DETAIL_PNG=$(CURDIR)/$$(@D)/eco_detail.png ECO_CHANGES=$(CURDIR)/$$(@D)/eco_changes.rpt \
	    PICTURE_WIDTH=$$(PICTURE_WIDTH) openroad -gui -no_init flow/common/eco_picture.tcl \
	    > $$(@D)/picture.log 2>&1 || (tail -20 $$(@D)/picture.log; exit 1)
	@test -s $$(@D)/eco_detail.png || { echo "no detail picture"; exit 1; }

$(ECO_ROOT)/$(1)/$(2)/eco_detail.png: $(ECO_ROOT)/$(1)/$(2)/eco.png ;

doc/images/$(2)_eco_$(1).png: $(ECO_ROOT)/$(1)/$(2)/eco.png
	convert $$< -resize $$(DOC_PICTURE)x -colors 64 $$@

doc/images/$(2)_eco_$(1)_detail.png: $(ECO_ROOT)/$(1)/$(2)/eco_detail.png
	convert $$< -resize $$(DOC_PICTURE)x -colors 64 $$@

FUNCTION_OUTPUTS_$(1)_$(2) := $(addprefix $(ECO_ROOT)/$(1)/$(2)/,final.def final.gds final.v final.spef synth.v) \
                              signoff/$$(FUNCTION_SIGNOFF_$(1)_$(2)).frozen.toml $$(FUNCTION_VIEW_FILES_$(1)_$(2))
ECO_OUTPUTS_$(1) += $$(FUNCTION_OUTPUTS_$(1)_$(2))

.PHONY: eco-$(1)-$(2) eco-picture-$(1)-$(2)

eco-$(1)-$(2): $$(FUNCTION_OUTPUTS_$(1)_$(2))

eco-picture-$(1)-$(2): doc/images/$(2)_eco_$(1).png doc/images/$(2)_eco_$(1)_detail.png

eco-$(1): eco-$(1)-$(2)
eco-picture-$(1): eco-picture-$(1)-$(2)
endef

# A level that the change leaves as it is, copied from its newest layout.
# $(1) change, $(2) level
define eco_carry_rules
CARRY_START_$(1)_$(2) := $(or $(ECO_LAST_$(2)),$(BUILD_DIR)/$(2))
CARRY_FILES_$(1)_$(2) := $(FUNCTION_CARRIED_FILES) \
                         $(if $(filter sumas_irc,$(2)),,$(addprefix $(2),.lef _slow.lib _typical.lib _fast.lib \
                             _latency_slow.rpt _latency_typical.rpt _latency_fast.rpt))
ECO_LAST_$(2)         := $(ECO_ROOT)/$(1)/$(2)

$$(addprefix $(ECO_ROOT)/$(1)/$(2)/,$$(CARRY_FILES_$(1)_$(2))): $(ECO_ROOT)/$(1)/$(2)/%: $$(CARRY_START_$(1)_$(2))/%
	@mkdir -p $$(@D)
	cp $$< $$@

ECO_OUTPUTS_$(1) += $$(addprefix $(ECO_ROOT)/$(1)/$(2)/,$$(CARRY_FILES_$(1)_$(2)))

.PHONY: eco-$(1)-$(2)

eco-$(1)-$(2): $$(addprefix $(ECO_ROOT)/$(1)/$(2)/,$$(CARRY_FILES_$(1)_$(2)))

eco-$(1): eco-$(1)-$(2)
endef
