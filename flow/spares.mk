# ============================================================================
# spares.mk
# Spare cell clusters on any level's released layout
# ============================================================================

# A change that names its levels (ECO_LEVELS_NAME) places spare cells at
# each of them. Every level starts from its newest layout of the chain: the
# partitions from their released databases, the top from the last
# functional change's. The top's stage reads the partitions' views of the
# same change. flow/eco.mk calls these rules for each change and level.

SPARES_STAGE_INPUTS = $(call route_inputs,$(1)) flow/$(1)/spares.tcl flow/common/run_spares.tcl $(ROUTER_ECO_STEPS)
SPARES_PICTURE      := flow/common/spares_picture.tcl

# Files that follow a level's final database in any change that lays out
# its own levels: netlist, extraction, the start's synthesis, GDS and the
# partitions' views. $(1) change, $(2) level, $(3) prefix of the stage's
# variables that name the start, the LEFs and the partitions' GDS, $(4)
# set where the level has a synthesis of its own
define eco_level_files
$(ECO_ROOT)/$(1)/$(2)/final.def: $(ECO_ROOT)/$(1)/$(2)/final.odb ;
$(ECO_ROOT)/$(1)/$(2)/final.v: $(ECO_ROOT)/$(1)/$(2)/final.odb ;
$(ECO_ROOT)/$(1)/$(2)/final.spef: $(ECO_ROOT)/$(1)/$(2)/final.odb ;

# Otherwise the level's synthesis is the start's; sign-off and the
# project's checks find it beside the layout.
ifeq ($(4),)
$(ECO_ROOT)/$(1)/$(2)/synth.v: $$($(3)_START_$(1)_$(2))/synth.v
	@mkdir -p $$(@D)
	cp $$< $$@
endif

$(ECO_ROOT)/$(1)/$(2)/final.gds: $(ECO_ROOT)/$(1)/$(2)/final.def flow/common/merge_gds.py $$($(3)_PARTS_$(1)_$(2))
	klayout -b -r flow/common/merge_gds.py \
	    -rd design_def=$(CURDIR)/$$< -rd out=$(CURDIR)/$$@ -rd top=$(2) \
	    -rd lyt=$$(PLATFORM_DIR)/KLayout/asap7.lyt -rd empty='fakeram_.*|frontend_phy' \
	    -rd lefs="$$(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	        $$(foreach vt,R L SL,$$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$$(vt)_1x_220121a.lef) $$($(3)_LEFS_$(1)_$(2))" \
	    -rd gds="$$(KIT_GDS) $$(addprefix $(CURDIR)/,$$($(3)_PARTS_$(1)_$(2)))" \
	    > $$(@D)/gds.log 2>&1 || (tail -20 $$(@D)/gds.log; exit 1)

# ----------------------------------------------------------------------------
# Partition views
# ----------------------------------------------------------------------------
# One session a corner, as for the released views; the fast view comes
# last and the others follow from it.
ifneq ($(2),sumas_irc)
$(ECO_ROOT)/$(1)/$(2)/$(2)_fast.lib: $(ECO_ROOT)/$(1)/$(2)/final.odb $(BUILD_DIR)/$(2)/views.inputs
	for corner in $$(FLOW_CORNERS); do \
	    env $$(call flow_env,$(2)) BUILD_DIR=$(CURDIR)/$$(@D) SDC=$$(abspath $$(call flow_view_sdc,$(2))) \
	        START_DB=$(CURDIR)/$$< CORNER=$$$$corner \
	        $$(ROUTER) -exit flow/common/run_views.tcl > $$(@D)/$(2)_$$$$corner.log 2>&1 \
	        || (tail -20 $$(@D)/$(2)_$$$$corner.log; exit 1); \
	done

$(ECO_ROOT)/$(1)/$(2)/$(2).lef: $(ECO_ROOT)/$(1)/$(2)/$(2)_fast.lib ;
$(ECO_ROOT)/$(1)/$(2)/$(2)_slow.lib: $(ECO_ROOT)/$(1)/$(2)/$(2)_fast.lib ;
$(ECO_ROOT)/$(1)/$(2)/$(2)_typical.lib: $(ECO_ROOT)/$(1)/$(2)/$(2)_fast.lib ;
$(ECO_ROOT)/$(1)/$(2)/$(2)_latency_slow.rpt: $(ECO_ROOT)/$(1)/$(2)/$(2)_fast.lib ;

$(3)_VIEW_FILES_$(1)_$(2) := $(addprefix $(ECO_ROOT)/$(1)/$(2)/$(2),.lef _slow.lib _typical.lib _fast.lib)
endif
endef

# $(1) change, $(2) level
define eco_spares_rules
SPARES_BUILD_$(1)_$(2) := $(ECO_ROOT)/$(1)/$(2)
SPARES_START_$(1)_$(2) := $(or $(ECO_LAST_$(2)),$(BUILD_DIR)/$(2))
SPARES_VIEWS_$(1)_$(2) := $(if $(filter sumas_irc,$(2)),$(foreach block,$(PARTITIONS),\
                              $(if $(filter $(block),$(ECO_LEVELS_$(1))),$(ECO_ROOT)/$(1),$(BUILD_DIR))/$(block)/$(block)))
SPARES_LEFS_$(1)_$(2)  := $(if $(filter sumas_irc,$(2)),$$(addprefix $(CURDIR)/,$$(addsuffix .lef,$$(SPARES_VIEWS_$(1)_$(2)))) \
                              $(CURDIR)/views/phy/frontend_phy.lef,$(MACRO_LEFS_$(2)))
SPARES_PARTS_$(1)_$(2) := $$(patsubst %/,%/final.gds,$$(dir $$(SPARES_VIEWS_$(1)_$(2))))
ECO_LAST_$(2)          := $(ECO_ROOT)/$(1)/$(2)

# ----------------------------------------------------------------------------
# Stage
# ----------------------------------------------------------------------------
$(ECO_ROOT)/$(1)/$(2)/spares.inputs: $$(call SPARES_STAGE_INPUTS,$(2)) \
                                     $$(foreach view,$$(SPARES_VIEWS_$(1)_$(2)),$$(view).lef \
                                       $$(foreach corner,$$(FLOW_CORNERS),$$(view)_$$(corner).lib)) flow-always
	@mkdir -p $$(@D)
	@sha256sum $$(filter-out flow-always,$$^) > $$@.new
	@cmp -s $$@.new $$@ && rm $$@.new || mv $$@.new $$@

$(ECO_ROOT)/$(1)/$(2)/final.odb: $$(SPARES_START_$(1)_$(2))/final.odb $(ECO_ROOT)/$(1)/$(2)/spares.inputs
	env $$(call flow_env,$(2)) BUILD_DIR=$(CURDIR)/$$(@D) BUILD_ROOT=$(CURDIR)/$(ECO_ROOT)/$(1) \
	    CORNERS="$$(FLOW_TIMING_CORNERS)" START_DB=$(CURDIR)/$$(SPARES_START_$(1)_$(2))/final.odb \
	    ROUTER_ECO_STEPS=$(CURDIR)/$$(ROUTER_ECO_STEPS) $$(ROUTER) -exit flow/common/run_spares.tcl > $$(@D)/spares.log 2>&1 \
	    || (tail -20 $$(@D)/spares.log; exit 1)
	@grep '^spares: ' $$(@D)/spares.log

$(ECO_ROOT)/$(1)/$(2)/spares.rpt: $(ECO_ROOT)/$(1)/$(2)/final.odb ;

$(call eco_level_files,$(1),$(2),SPARES)

# ----------------------------------------------------------------------------
# Pictures
# ----------------------------------------------------------------------------
$(ECO_ROOT)/$(1)/$(2)/spares.png: $(ECO_ROOT)/$(1)/$(2)/final.def $(ECO_ROOT)/$(1)/$(2)/spares.rpt $$(SPARES_PICTURE)
	env QT_QPA_PLATFORM=offscreen FLOW_DIR=$$(FLOW_DIR) PLATFORM_DIR=$$(PLATFORM_DIR) \
	    MACRO_LEFS="$$(SPARES_LEFS_$(1)_$(2))" PICTURE_DEF=$(CURDIR)/$$< PICTURE_PNG=$(CURDIR)/$$@ \
	    PICTURE_DETAIL_PNG=$(CURDIR)/$$(@D)/spares_detail.png SPARES_REPORT=$(CURDIR)/$$(@D)/spares.rpt \
	    PICTURE_WIDTH=$$(PICTURE_WIDTH) openroad -gui -no_init $$(SPARES_PICTURE) \
	    > $$(@D)/picture.log 2>&1 || (tail -20 $$(@D)/picture.log; exit 1)
	@test -s $$(@D)/spares_detail.png || { echo "no detail picture"; exit 1; }

$(ECO_ROOT)/$(1)/$(2)/spares_detail.png: $(ECO_ROOT)/$(1)/$(2)/spares.png ;

doc/images/$(2)_$(1).png: $(ECO_ROOT)/$(1)/$(2)/spares.png
	convert $$< -resize $$(DOC_PICTURE)x -colors 64 $$@

doc/images/$(2)_$(1)_detail.png: $(ECO_ROOT)/$(1)/$(2)/spares_detail.png
	convert $$< -resize $$(DOC_PICTURE)x -colors 64 $$@

ECO_OUTPUTS_$(1) += $(addprefix $(ECO_ROOT)/$(1)/$(2)/,final.def final.gds final.v final.spef synth.v spares.rpt) \
                    $$(SPARES_VIEW_FILES_$(1)_$(2))

.PHONY: eco-$(1)-$(2) eco-picture-$(1)-$(2)

eco-$(1)-$(2): $(addprefix $(ECO_ROOT)/$(1)/$(2)/,final.def final.gds final.v final.spef synth.v spares.rpt) \
               $$(SPARES_VIEW_FILES_$(1)_$(2))

eco-picture-$(1)-$(2): doc/images/$(2)_$(1).png doc/images/$(2)_$(1)_detail.png

eco-$(1): eco-$(1)-$(2)
eco-picture-$(1): eco-picture-$(1)-$(2)
endef
