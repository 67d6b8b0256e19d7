# ============================================================================
# flow.mk
# Every level from floorplan to GDS, views and pictures
# ============================================================================

PLATFORM_DIR   ?= $(FLOW_HOME)/platforms/asap7
FLOW_DIR       := $(CURDIR)/flow
FLOW_LEVELS    := irc_lane irc_solver sumas_irc
FLOW_CORNERS   := slow typical fast
PICTURE_WIDTH  ?= 3000
DOC_PICTURE    ?= 600

flow_sdc        = $(or $(SDC_$(1)),constraints/$(1).func.sdc)
flow_view_sdc   = $(or $(VIEW_SDC_$(1)),$(call flow_sdc,$(1)))

# Timing views come from constraints without an outside driver.
VIEW_SDC_irc_lane   := constraints/irc_lane.views.sdc
VIEW_SDC_irc_solver := constraints/irc_solver.views.sdc
VIEW_SDC_sumas_irc  := $(BUILD_DIR)/sumas_irc/sumas_irc.views.sdc

# ----------------------------------------------------------------------------
# Inputs by level and stage
# ----------------------------------------------------------------------------
FLOW_KIT        := flow/common/kit.tcl flow/common/setup.tcl $(ROUTER_STEPS)

PHY_VIEWS       := views/phy/frontend_phy.lef \
                   $(foreach corner,$(FLOW_CORNERS),views/phy/frontend_phy_$(corner).lib)
PARTITION_VIEWS := $(foreach block,irc_lane irc_solver,$(BUILD_DIR)/$(block)/$(block).lef \
                   $(foreach corner,$(FLOW_CORNERS),$(BUILD_DIR)/$(block)/$(block)_$(corner).lib))

MACRO_LEFS_irc_lane   := $(PLATFORM_DIR)/lef/fakeram_256x64.lef
MACRO_LEFS_irc_solver := $(PLATFORM_DIR)/lef/fakeram_256x64.lef $(PLATFORM_DIR)/lef/fakeram_256x128.lef
MACRO_LEFS_sumas_irc  := $(CURDIR)/$(BUILD_DIR)/irc_lane/irc_lane.lef $(CURDIR)/$(BUILD_DIR)/irc_solver/irc_solver.lef \
                         $(CURDIR)/views/phy/frontend_phy.lef

# The top's tree allows for each partition's insertion delay, which its
# slow view's clock report states.
PARTITION_LATENCY     := $(foreach block,irc_lane irc_solver,$(BUILD_DIR)/$(block)/$(block)_latency_slow.rpt)
LEVEL_VIEWS_sumas_irc := $(PHY_VIEWS) $(PARTITION_VIEWS) $(PARTITION_LATENCY)

floorplan_inputs = $(BUILD_DIR)/$(1)/synth.v $(call flow_sdc,$(1)) $(FLOW_KIT) \
                   flow/$(1)/setup.tcl flow/$(1)/floorplan.tcl flow/$(1)/pdn.tcl \
                   flow/common/scan_swap.tcl flow/common/run_floorplan.tcl
place_inputs     = $(call flow_sdc,$(1)) $(FLOW_KIT) flow/$(1)/setup.tcl flow/$(1)/place.tcl \
                   flow/common/scan_stitch.tcl flow/common/run_place.tcl
cts_inputs       = $(call flow_sdc,$(1)) $(FLOW_KIT) flow/$(1)/setup.tcl flow/$(1)/cts.tcl flow/common/shift_hold.tcl \
                   flow/common/clock_pins.tcl flow/common/reports.tcl flow/common/run_cts.tcl \
                   $(wildcard flow/$(1)/clock_groups.tcl)
route_inputs     = $(call flow_sdc,$(1)) $(FLOW_KIT) flow/$(1)/setup.tcl flow/$(1)/route.tcl flow/common/shift_hold.tcl \
                   flow/common/reports.tcl flow/common/run_route.tcl \
                   $(wildcard flow/$(1)/global_route.tcl flow/$(1)/clock_groups.tcl) \
                   $(if $(wildcard flow/$(1)/global_route.tcl),flow/common/clock_pins.tcl)
final_inputs     = $(call flow_sdc,$(1)) $(FLOW_KIT) flow/$(1)/setup.tcl flow/common/reports.tcl \
                   flow/common/run_final.tcl
views_inputs     = $(call flow_view_sdc,$(1)) $(FLOW_KIT) flow/$(1)/setup.tcl flow/common/run_views.tcl \
                   flow/common/reports.tcl

# ----------------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------------
# A stamp changes only when the content of a stage's inputs changes, so a
# touched file alone reruns nothing.
.SECONDEXPANSION:
.PHONY: flow-always
.NOTINTERMEDIATE: $(BUILD_DIR)/%/floorplan.inputs $(BUILD_DIR)/%/place.inputs $(BUILD_DIR)/%/views.inputs \
                  $(BUILD_DIR)/%/cts.inputs $(BUILD_DIR)/%/route.inputs $(BUILD_DIR)/%/final.inputs \
                  $(BUILD_DIR)/%/floorplan.odb $(BUILD_DIR)/%/floorplan.def \
                  $(BUILD_DIR)/%/placed.odb $(BUILD_DIR)/%/placed.def $(BUILD_DIR)/%/placed.v \
                  $(BUILD_DIR)/%/cts.odb $(BUILD_DIR)/%/cts.def $(BUILD_DIR)/%/routed.odb $(BUILD_DIR)/%/routed.def \
                  $(BUILD_DIR)/%/final.odb $(BUILD_DIR)/%/final.def $(BUILD_DIR)/%/final.v \
                  $(BUILD_DIR)/%/final.spef $(BUILD_DIR)/%/final.gds \
                  $(BUILD_DIR)/%/placed.png $(BUILD_DIR)/%/routed.png

$(BUILD_DIR)/%/floorplan.inputs: $$(call floorplan_inputs,$$*) $$(LEVEL_VIEWS_$$*) flow-always
	@mkdir -p $(@D)
	@sha256sum $(filter-out flow-always,$^) > $@.new
	@cmp -s $@.new $@ && rm $@.new || mv $@.new $@

$(BUILD_DIR)/%/place.inputs: $$(call place_inputs,$$*) flow-always
	@mkdir -p $(@D)
	@sha256sum $(filter-out flow-always,$^) > $@.new
	@cmp -s $@.new $@ && rm $@.new || mv $@.new $@

$(BUILD_DIR)/%/cts.inputs: $$(call cts_inputs,$$*) flow-always
	@mkdir -p $(@D)
	@sha256sum $(filter-out flow-always,$^) > $@.new
	@cmp -s $@.new $@ && rm $@.new || mv $@.new $@

$(BUILD_DIR)/%/route.inputs: $$(call route_inputs,$$*) flow-always
	@mkdir -p $(@D)
	@sha256sum $(filter-out flow-always,$^) > $@.new
	@cmp -s $@.new $@ && rm $@.new || mv $@.new $@

$(BUILD_DIR)/%/final.inputs: $$(call final_inputs,$$*) flow-always
	@mkdir -p $(@D)
	@sha256sum $(filter-out flow-always,$^) > $@.new
	@cmp -s $@.new $@ && rm $@.new || mv $@.new $@

$(BUILD_DIR)/%/views.inputs: $$(call views_inputs,$$*) flow-always
	@mkdir -p $(@D)
	@sha256sum $(filter-out flow-always,$^) > $@.new
	@cmp -s $@.new $@ && rm $@.new || mv $@.new $@

# ----------------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------------
flow_env = LEVEL=$(1) FLOW_DIR=$(FLOW_DIR) PLATFORM_DIR=$(PLATFORM_DIR) \
           BUILD_ROOT=$(CURDIR)/$(BUILD_DIR) BUILD_DIR=$(CURDIR)/$(BUILD_DIR)/$(1) \
           NETLIST=$(CURDIR)/$(BUILD_DIR)/$(1)/synth.v SDC=$(abspath $(call flow_sdc,$(1))) \
           PHY_DIR=$(CURDIR)/views/phy THREADS=$(or $(FLOW_THREADS_$(1)),4) \
           ROUTER_STEPS=$(CURDIR)/$(ROUTER_STEPS)

# Each stage's recipe makes its database; the DEF, netlist and SPEF that it
# writes after the database follow from it. One target a recipe keeps make
# from running a stage again for a file of the group that it left alone.
$(BUILD_DIR)/%/floorplan.def: $(BUILD_DIR)/%/floorplan.odb ;
$(BUILD_DIR)/%/placed.def: $(BUILD_DIR)/%/placed.odb ;
$(BUILD_DIR)/%/placed.v: $(BUILD_DIR)/%/placed.odb ;
$(BUILD_DIR)/%/cts.def: $(BUILD_DIR)/%/cts.odb ;
$(BUILD_DIR)/%/routed.def: $(BUILD_DIR)/%/routed.odb ;
$(BUILD_DIR)/%/final.def: $(BUILD_DIR)/%/final.odb ;
$(BUILD_DIR)/%/final.v: $(BUILD_DIR)/%/final.odb ;
$(BUILD_DIR)/%/final.spef: $(BUILD_DIR)/%/final.odb ;

# The clock tree and routing stages repair hold at the fast corner too.
FLOW_TIMING_CORNERS   := slow fast

# The top runs alone, once both partitions are built.
FLOW_THREADS_sumas_irc := 8

$(BUILD_DIR)/%/floorplan.odb: $(BUILD_DIR)/%/floorplan.inputs
	env $(call flow_env,$*) $(ROUTER) -exit flow/common/run_floorplan.tcl > $(BUILD_DIR)/$*/floorplan.log 2>&1 \
	    || (tail -20 $(BUILD_DIR)/$*/floorplan.log; exit 1)

$(BUILD_DIR)/%/placed.odb: $(BUILD_DIR)/%/floorplan.odb $(BUILD_DIR)/%/place.inputs
	env $(call flow_env,$*) START_DB=$(CURDIR)/$(BUILD_DIR)/$*/floorplan.odb \
	    $(ROUTER) -exit flow/common/run_place.tcl > $(BUILD_DIR)/$*/place.log 2>&1 \
	    || (tail -20 $(BUILD_DIR)/$*/place.log; exit 1)

$(BUILD_DIR)/%/cts.odb: $(BUILD_DIR)/%/placed.odb $(BUILD_DIR)/%/cts.inputs
	env $(call flow_env,$*) CORNERS="$(FLOW_TIMING_CORNERS)" START_DB=$(CURDIR)/$(BUILD_DIR)/$*/placed.odb \
	    $(ROUTER) -exit flow/common/run_cts.tcl > $(BUILD_DIR)/$*/cts.log 2>&1 \
	    || (tail -20 $(BUILD_DIR)/$*/cts.log; exit 1)

$(BUILD_DIR)/%/routed.odb: $(BUILD_DIR)/%/cts.odb $(BUILD_DIR)/%/route.inputs
	env $(call flow_env,$*) CORNERS="$(FLOW_TIMING_CORNERS)" START_DB=$(CURDIR)/$(BUILD_DIR)/$*/cts.odb \
	    $(ROUTER) -exit flow/common/run_route.tcl > $(BUILD_DIR)/$*/route.log 2>&1 \
	    || (tail -20 $(BUILD_DIR)/$*/route.log; exit 1)

$(BUILD_DIR)/%/final.odb: $(BUILD_DIR)/%/routed.odb $(BUILD_DIR)/%/final.inputs
	env $(call flow_env,$*) CORNERS="$(FLOW_TIMING_CORNERS)" START_DB=$(CURDIR)/$(BUILD_DIR)/$*/routed.odb \
	    $(ROUTER) -exit flow/common/run_final.tcl > $(BUILD_DIR)/$*/final.log 2>&1 \
	    || (tail -20 $(BUILD_DIR)/$*/final.log; exit 1)

# The GDS takes the kit's cell layouts and, at the top, the partitions'.
# The SRAMs and the PHY have no layout and stay empty cells.
KIT_GDS        := $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
GDS_LEFS        = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
                  $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
                  $(MACRO_LEFS_$(1))
GDS_PARTS_sumas_irc := $(BUILD_DIR)/irc_lane/final.gds $(BUILD_DIR)/irc_solver/final.gds

$(BUILD_DIR)/%/final.gds: $(BUILD_DIR)/%/final.def flow/common/merge_gds.py $$(GDS_PARTS_$$*)
	klayout -b -r flow/common/merge_gds.py \
	    -rd design_def=$(CURDIR)/$< -rd out=$(CURDIR)/$@ -rd top=$* \
	    -rd lyt=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd empty='fakeram_.*|frontend_phy' \
	    -rd lefs="$(call GDS_LEFS,$*)" \
	    -rd gds="$(KIT_GDS) $(addprefix $(CURDIR)/,$(GDS_PARTS_$*))" \
	    > $(BUILD_DIR)/$*/gds.log 2>&1 || (tail -20 $(BUILD_DIR)/$*/gds.log; exit 1)

# Each corner's timing model is written in a session of its own, since a
# session with several corners gives the fast model slow output delays. The
# stem is LEVEL/LEVEL, so the files carry the block's name. The fast view
# comes last, and the abstract and the other views follow from it.
$(BUILD_DIR)/%_fast.lib: $(BUILD_DIR)/$$(dir $$*)final.odb $(BUILD_DIR)/$$(dir $$*)views.inputs
	for corner in $(FLOW_CORNERS); do \
	    env $(call flow_env,$(notdir $*)) SDC=$(abspath $(call flow_view_sdc,$(notdir $*))) \
	        START_DB=$(CURDIR)/$(BUILD_DIR)/$(dir $*)final.odb CORNER=$$corner \
	        $(ROUTER) -exit flow/common/run_views.tcl > $(BUILD_DIR)/$*_$$corner.log 2>&1 \
	        || (tail -20 $(BUILD_DIR)/$*_$$corner.log; exit 1); \
	done

$(BUILD_DIR)/%.lef: $(BUILD_DIR)/%_fast.lib ;
$(BUILD_DIR)/%_slow.lib: $(BUILD_DIR)/%_fast.lib ;
$(BUILD_DIR)/%_typical.lib: $(BUILD_DIR)/%_fast.lib ;
$(BUILD_DIR)/%_latency_slow.rpt: $(BUILD_DIR)/%_fast.lib ;
$(BUILD_DIR)/%_latency_typical.rpt: $(BUILD_DIR)/%_fast.lib ;
$(BUILD_DIR)/%_latency_fast.rpt: $(BUILD_DIR)/%_fast.lib ;

# The top's views file is written from its functional file without the
# outside driver, and with scan_en left free, so that its model also carries
# the arcs of scan_en, which the functional mode holds low.
$(BUILD_DIR)/sumas_irc/sumas_irc.views.sdc: constraints/sumas_irc.func.sdc
	@mkdir -p $(@D)
	grep -v -e '^set_driving_cell' -e '^set_case_analysis' $< > $@

# The viewer leaves out cells smaller than a pixel, so the picture is drawn
# large and the document's copy is scaled down from it.
$(BUILD_DIR)/%/placed.png: $(BUILD_DIR)/%/placed.def
	env QT_QPA_PLATFORM=offscreen FLOW_DIR=$(FLOW_DIR) PLATFORM_DIR=$(PLATFORM_DIR) \
	    MACRO_LEFS="$(MACRO_LEFS_$*)" PICTURE_DEF=$(CURDIR)/$< PICTURE_PNG=$(CURDIR)/$@ \
	    PICTURE_WIDTH=$(PICTURE_WIDTH) openroad -no_init -exit flow/common/picture.tcl \
	    > $(BUILD_DIR)/$*/picture.log 2>&1

doc/images/%_placed.png: $(BUILD_DIR)/%/placed.png
	@mkdir -p $(@D)
	convert $< -resize $(DOC_PICTURE)x -colors 64 $@

$(BUILD_DIR)/%/routed.png: $(BUILD_DIR)/%/final.def
	env QT_QPA_PLATFORM=offscreen FLOW_DIR=$(FLOW_DIR) PLATFORM_DIR=$(PLATFORM_DIR) \
	    MACRO_LEFS="$(MACRO_LEFS_$*)" PICTURE_DEF=$(CURDIR)/$< PICTURE_PNG=$(CURDIR)/$@ \
	    PICTURE_WIDTH=$(PICTURE_WIDTH) openroad -no_init -exit flow/common/picture.tcl \
	    > $(BUILD_DIR)/$*/routed_picture.log 2>&1

doc/images/%_routed.png: $(BUILD_DIR)/%/routed.png
	@mkdir -p $(@D)
	convert $< -resize $(DOC_PICTURE)x -colors 64 $@

# Any level's DEF with its cells coloured by threshold flavour, as
# build/flavours/PATH.png from FLAVOUR_BUILD/PATH/final.def, where the last
# folder of PATH names the level. The top's partitions are drawn from the
# LEF files in FLAVOUR_PARTS. The viewer marks cells in its window mode
# alone, so the picture is drawn in that mode off screen.
FLAVOUR_BUILD   ?= $(BUILD_DIR)
FLAVOUR_PARTS   ?= $(FLAVOUR_BUILD)
FLAVOUR_PICTURE := flow/common/flavour_picture.tcl
flavour_lefs     = $(if $(filter sumas_irc,$(1)),$(foreach block,$(PARTITIONS),$(abspath $(FLAVOUR_PARTS)/$(block)/$(block).lef)) \
                       $(CURDIR)/views/phy/frontend_phy.lef,$(MACRO_LEFS_$(1)))

$(BUILD_DIR)/flavours/%.png: $(FLAVOUR_BUILD)/%/final.def $(FLAVOUR_PICTURE)
	@mkdir -p $(@D)
	env QT_QPA_PLATFORM=offscreen FLOW_DIR=$(FLOW_DIR) PLATFORM_DIR=$(PLATFORM_DIR) \
	    MACRO_LEFS="$(call flavour_lefs,$(notdir $*))" PICTURE_DEF=$(abspath $<) PICTURE_PNG=$(abspath $@) \
	    PICTURE_WIDTH=$(PICTURE_WIDTH) openroad -gui -no_init -exit $(FLAVOUR_PICTURE) \
	    > $(basename $@).log 2>&1 || (tail -20 $(basename $@).log; exit 1)
	@grep '^flavour picture: ' $(basename $@).log

# ----------------------------------------------------------------------------
# Bump feed points
# ----------------------------------------------------------------------------
# Sign-off feeds the top's supplies at its bumps, which stand on the M9
# straps; the table is written again whenever the top's grid moves.
signoff/sumas_irc.bumps.toml: $(BUILD_DIR)/sumas_irc/final.def flow/sumas_irc/bumps.py
	python3 flow/sumas_irc/bumps.py $< > $@.new && mv $@.new $@

# ----------------------------------------------------------------------------
# Short names
# ----------------------------------------------------------------------------
.PHONY: $(addprefix floorplan-,$(FLOW_LEVELS)) $(addprefix place-,$(FLOW_LEVELS)) \
        $(addprefix cts-,$(FLOW_LEVELS)) $(addprefix route-,$(FLOW_LEVELS)) \
        $(addprefix final-,$(FLOW_LEVELS)) $(addprefix gds-,$(FLOW_LEVELS)) \
        $(addprefix picture-,$(FLOW_LEVELS)) $(addprefix check-floorplan-,$(FLOW_LEVELS))

$(addprefix floorplan-,$(FLOW_LEVELS)): floorplan-%: $(BUILD_DIR)/%/floorplan.odb
$(addprefix place-,$(FLOW_LEVELS)): place-%: $(BUILD_DIR)/%/placed.odb
$(addprefix cts-,$(FLOW_LEVELS)): cts-%: $(BUILD_DIR)/%/cts.odb
$(addprefix route-,$(FLOW_LEVELS)): route-%: $(BUILD_DIR)/%/routed.odb
$(addprefix final-,$(FLOW_LEVELS)): final-%: $(BUILD_DIR)/%/final.odb
$(addprefix gds-,$(FLOW_LEVELS)): gds-%: $(BUILD_DIR)/%/final.gds
$(addprefix picture-,$(FLOW_LEVELS)): picture-%: $(BUILD_DIR)/%/placed.png doc/images/%_placed.png \
                                                 $(BUILD_DIR)/%/routed.png doc/images/%_routed.png

$(addprefix check-floorplan-,$(FLOW_LEVELS)): check-floorplan-%: $(BUILD_DIR)/%/placed.def
	env FLOW_DIR=$(FLOW_DIR) PLATFORM_DIR=$(PLATFORM_DIR) MACRO_LEFS="$(MACRO_LEFS_$*)" \
	    SYNTH_NETLIST=$(CURDIR)/$(BUILD_DIR)/$*/synth.v \
	    CHECK_DEF=$(CURDIR)/$< openroad -no_init -exit scripts/check_floorplan.tcl

# ----------------------------------------------------------------------------
# Used by the Makefile
# ----------------------------------------------------------------------------
# Continuous integration places the lane alone.
FLOORPLAN_CHECK := check-floorplan-irc_lane
FLOW_VIEWS      := $(PARTITION_VIEWS)
