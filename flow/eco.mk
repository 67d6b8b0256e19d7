# ============================================================================
# eco.mk
# Functional ECOs on the released layouts
# ============================================================================

# Each change (its name, release, patches, sign-off configuration and the
# change it follows) is set in its own folder under eco/, and the folders
# are included in release order ahead of this file. Every change runs
# through the same stage, in a build folder of its own. The first starts
# from the released 1.0 database; a later one from the final database of
# the change that it follows, and its netlist difference is taken between
# the two patched copies' syntheses. The released RTL, scripts and
# databases stay as they are.

ECO_LEVEL ?= sumas_irc
ECO_ROOT  := $(BUILD_DIR)/eco

# Touched paths are repaired where they miss these margins, in ps, at the
# global routes; the hold margin is the released flow's.
ECO_SETUP_MARGIN ?= 20
ECO_HOLD_MARGIN  ?= 10

ECO_LEFS  = $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $(MACRO_LEFS_$(ECO_LEVEL))
ECO_PORTS ?= scan_out\[\d+\]

ECO_COPY_SOURCES := $(sort $(wildcard rtl/*/*.v tb/*.sv tb/models/*.v designs/*.json)) design.json \
                    flow/common/eco_design.py
ECO_STAGE_INPUTS := $(call route_inputs,$(ECO_LEVEL)) flow/common/run_eco.tcl flow/common/eco_flops.tcl

.PHONY: eco eco-picture signoff-eco

# $(1) change
define eco_copy_rules
ECO_DIR_$(1)     := $(ECO_ROOT)/$(1)
ECO_SRC_$(1)     := $(ECO_ROOT)/$(1)/src
ECO_BUILD_$(1)   := $(ECO_ROOT)/$(1)/$(ECO_LEVEL)
ECO_CHAIN_$(1)   := $(if $(ECO_PREVIOUS_$(1)),$(ECO_CHAIN_$(ECO_PREVIOUS_$(1)))) $(ECO_PATCHES_$(1))

# ----------------------------------------------------------------------------
# Patched copy
# ----------------------------------------------------------------------------
# The copy holds the RTL, the testbenches and the design descriptions with
# every patch of the chain applied in order; its design descriptions name
# the copy's files.
$(ECO_ROOT)/$(1)/copy.inputs: $(ECO_COPY_SOURCES) $$(ECO_CHAIN_$(1)) flow-always
	@mkdir -p $$(@D)
	@sha256sum $$(filter-out flow-always,$$^) > $$@.new
	@cmp -s $$@.new $$@ && rm $$@.new || mv $$@.new $$@

$(ECO_ROOT)/$(1)/src/design.json: $(ECO_ROOT)/$(1)/copy.inputs
	rm -rf $$(@D)
	mkdir -p $$(@D)
	cp -r rtl tb designs design.json $$(@D)/
	for patch in $$(ECO_CHAIN_$(1)); do \
	    patch -p1 -s -d $$(@D) < $$$$patch || exit 1; \
	done
	for design in $$(@D)/design.json $$(@D)/designs/*.json; do \
	    python3 -B flow/common/eco_design.py --copy $$(@D) $$$$design || exit 1; \
	done

endef

# $(1) change
define eco_patch_rules
ECO_START_$(1)   := $(if $(ECO_PREVIOUS_$(1)),$(ECO_ROOT)/$(ECO_PREVIOUS_$(1))/$(ECO_LEVEL),$(BUILD_DIR)/$(ECO_LEVEL))
ECO_FROZEN_$(1)  := signoff/$(ECO_SIGNOFF_$(1)).frozen.toml
ECO_FILES_$(1)   := $(addprefix $(ECO_ROOT)/$(1)/src/,$(sumas_irc_FILES))
ECO_LAST_$(ECO_LEVEL) := $(ECO_ROOT)/$(1)/$(ECO_LEVEL)

# ----------------------------------------------------------------------------
# Synthesis of the patched copy
# ----------------------------------------------------------------------------
# Synthesis is redone when the copy's RTL changes, not its testbench.
$(ECO_ROOT)/$(1)/rtl.inputs: $(ECO_ROOT)/$(1)/src/design.json flow-always
	@sha256sum $$(ECO_FILES_$(1)) > $$@.new
	@cmp -s $$@.new $$@ && rm $$@.new || mv $$@.new $$@

$$(eval $$(call synthesis_copy_rule,$(ECO_LEVEL),$(ECO_ROOT)/$(1)/$(ECO_LEVEL),$$(ECO_FILES_$(1)),$(ECO_ROOT)/$(1)/rtl.inputs))

# ----------------------------------------------------------------------------
# Netlist difference
# ----------------------------------------------------------------------------
# After the first change, the start layout no longer follows its synthesis
# gate by gate, so the nets that the new cones reuse are found in the
# start layout's own netlist.
ECO_RELEASED_$(1) := $(if $(ECO_PREVIOUS_$(1)),$(ECO_ROOT)/$(ECO_PREVIOUS_$(1))/$(ECO_LEVEL),$(BUILD_DIR)/$(ECO_LEVEL))/synth.v

$(ECO_ROOT)/$(1)/$(ECO_LEVEL)/patch.tcl: $(ECO_ROOT)/$(1)/$(ECO_LEVEL)/synth.v $$(ECO_RELEASED_$(1)) \
                                         $$(ECO_START_$(1))/final.v flow/common/eco_patch.py
	python3 -B flow/common/eco_patch.py --released $$(ECO_RELEASED_$(1)) --patched $$< \
	    --layout $$(ECO_START_$(1))/final.v $$(addprefix --lef ,$$(ECO_LEFS)) $$(addprefix --liberty ,$$(KIT_ALL_SLOW_LIBS)) \
	    --prefix eco_$(1) --skip-port '$$(ECO_PORTS)' $(if $(ECO_PREVIOUS_$(1)),--reuse layout) \
	    --tcl $$@ --report $$(@D)/patch.rpt
	@sed -n '2,12p' $$(@D)/patch.rpt

# ----------------------------------------------------------------------------
# ECO stage
# ----------------------------------------------------------------------------
# The stage starts from the database that the chain gives, which make
# rebuilds with the released scripts, and writes the change's own views. A
# metal-only change has a stage of its own (flow/metal.mk).
ifeq ($(ECO_METAL_$(1)),)
$(ECO_ROOT)/$(1)/$(ECO_LEVEL)/eco.inputs: $(ECO_STAGE_INPUTS) flow-always
	@mkdir -p $$(@D)
	@sha256sum $$(filter-out flow-always,$$^) > $$@.new
	@cmp -s $$@.new $$@ && rm $$@.new || mv $$@.new $$@

$(ECO_ROOT)/$(1)/$(ECO_LEVEL)/final.odb: $$(ECO_START_$(1))/final.odb $(ECO_ROOT)/$(1)/$(ECO_LEVEL)/patch.tcl \
                                         $(ECO_ROOT)/$(1)/$(ECO_LEVEL)/eco.inputs
	env $$(call flow_env,$(ECO_LEVEL)) BUILD_DIR=$(CURDIR)/$$(@D) CORNERS="$$(FLOW_TIMING_CORNERS)" \
	    START_DB=$(CURDIR)/$$(ECO_START_$(1))/final.odb ECO_NAME=$(1) ECO_CLOCK=clk \
	    ECO_SETUP_MARGIN=$$(ECO_SETUP_MARGIN) ECO_HOLD_MARGIN=$$(ECO_HOLD_MARGIN) \
	    ECO_PATCH=$(CURDIR)/$$(@D)/patch.tcl \
	    $$(ROUTER) -exit flow/common/run_eco.tcl > $$(@D)/eco.log 2>&1 \
	    || (tail -20 $$(@D)/eco.log; exit 1)
	@grep '^eco: ' $$(@D)/eco.log

$(ECO_ROOT)/$(1)/$(ECO_LEVEL)/eco_changes.rpt: $(ECO_ROOT)/$(1)/$(ECO_LEVEL)/final.odb ;

$(ECO_ROOT)/$(1)/$(ECO_LEVEL)/final.gds: $(ECO_ROOT)/$(1)/$(ECO_LEVEL)/final.def flow/common/merge_gds.py \
                                         $$(GDS_PARTS_$(ECO_LEVEL))
	klayout -b -r flow/common/merge_gds.py \
	    -rd design_def=$(CURDIR)/$$< -rd out=$(CURDIR)/$$@ -rd top=$(ECO_LEVEL) \
	    -rd lyt=$$(PLATFORM_DIR)/KLayout/asap7.lyt -rd empty='fakeram_.*|frontend_phy' \
	    -rd lefs="$$(call GDS_LEFS,$(ECO_LEVEL))" \
	    -rd gds="$$(KIT_GDS) $$(addprefix $(CURDIR)/,$$(GDS_PARTS_$(ECO_LEVEL)))" \
	    > $$(@D)/gds.log 2>&1 || (tail -20 $$(@D)/gds.log; exit 1)
endif

# ----------------------------------------------------------------------------
# Sign-off configuration
# ----------------------------------------------------------------------------
# The frozen table names the cells that the change removed from its start
# layout; it is written again after every run of the stage and committed.
# A metal-only change removes none, and its table stands in its
# configuration.
ifeq ($(ECO_METAL_$(1)),)
$$(ECO_FROZEN_$(1)): $(ECO_ROOT)/$(1)/$(ECO_LEVEL)/eco_changes.rpt flow/common/eco_frozen.py
	python3 -B flow/common/eco_frozen.py --start $$(ECO_START_$(1))/final.def --changes $$< \
	    --name $$(notdir $$@) > $$@.new && mv $$@.new $$@
endif

ECO_OUTPUTS_$(1) := $(addprefix $(ECO_ROOT)/$(1)/$(ECO_LEVEL)/,final.def final.gds final.v final.spef) \
                    $(if $(ECO_METAL_$(1)),,$$(ECO_FROZEN_$(1)))

.PHONY: eco-$(1) signoff-eco-$(1) eco-picture-$(1)

eco-$(1): $$(ECO_OUTPUTS_$(1))

# The change's sign-off alone; its levels check needs the partitions' own
# runs.
signoff-eco-$(1): eco-$(1)
	signoff run signoff/$(ECO_SIGNOFF_$(1)).toml -j $$(THREADS)

# ----------------------------------------------------------------------------
# Pictures
# ----------------------------------------------------------------------------
# The viewer marks cells only in its window mode, which runs here without a
# screen.
# A metal-only change marks the spares that it took.
ECO_CHANGES_$(1) := $(ECO_ROOT)/$(1)/$(ECO_LEVEL)/$(if $(ECO_METAL_$(1)),metal.rpt,eco_changes.rpt)

$(ECO_ROOT)/$(1)/$(ECO_LEVEL)/eco.png: $(ECO_ROOT)/$(1)/$(ECO_LEVEL)/final.def \
                                       $$(ECO_CHANGES_$(1)) flow/common/eco_picture.tcl
	env QT_QPA_PLATFORM=offscreen FLOW_DIR=$$(FLOW_DIR) PLATFORM_DIR=$$(PLATFORM_DIR) \
	    MACRO_LEFS="$$(MACRO_LEFS_$(ECO_LEVEL))" PICTURE_DEF=$(CURDIR)/$$< PICTURE_PNG=$(CURDIR)/$$@ \
	    PICTURE_DETAIL_PNG=$(CURDIR)/$$(@D)/eco_detail.png ECO_CHANGES=$(CURDIR)/$$(ECO_CHANGES_$(1)) \
	    PICTURE_WIDTH=$$(PICTURE_WIDTH) openroad -gui -no_init flow/common/eco_picture.tcl \
	    > $$(@D)/picture.log 2>&1 || (tail -20 $$(@D)/picture.log; exit 1)
	@test -s $$(@D)/eco_detail.png || { echo "no detail picture"; exit 1; }

$(ECO_ROOT)/$(1)/$(ECO_LEVEL)/eco_detail.png: $(ECO_ROOT)/$(1)/$(ECO_LEVEL)/eco.png ;

doc/images/$(ECO_LEVEL)_eco_$(1).png: $(ECO_ROOT)/$(1)/$(ECO_LEVEL)/eco.png
	convert $$< -resize $$(DOC_PICTURE)x -colors 64 $$@

doc/images/$(ECO_LEVEL)_eco_$(1)_detail.png: $(ECO_ROOT)/$(1)/$(ECO_LEVEL)/eco_detail.png
	convert $$< -resize $$(DOC_PICTURE)x -colors 64 $$@

eco-picture-$(1): doc/images/$(ECO_LEVEL)_eco_$(1).png doc/images/$(ECO_LEVEL)_eco_$(1)_detail.png
endef

# A change that names its levels places spare cells there (flow/spares.mk),
# or, where it says so, swaps their cells' threshold flavor (flow/power.mk)
# or changes the logic of some of them and carries the others over
# (flow/function.mk); any other is a functional change of the top, made in
# metal through the spares where the change says so (flow/metal.mk).
eco_level_kind = $(if $(ECO_FUNCTIONAL_$(1)),$(if $(filter $(2),$(ECO_FUNCTIONAL_$(1))),eco_function_rules,eco_carry_rules),\
                     $(if $(ECO_SWAP_$(1)),eco_swap_rules,eco_spares_rules))

$(foreach change,$(ECOS),$(eval $(call eco_copy_rules,$(change))))
$(foreach change,$(ECOS),$(if $(ECO_LEVELS_$(change)),\
    $(foreach level,$(ECO_LEVELS_$(change)),$(eval $(call $(call eco_level_kind,$(change),$(level)),$(change),$(level)))),\
    $(eval $(call eco_patch_rules,$(change)))))
$(foreach change,$(ECOS),$(if $(ECO_METAL_$(change)),$(eval $(call eco_metal_rules,$(change)))))

# ----------------------------------------------------------------------------
# Newest release
# ----------------------------------------------------------------------------
# The newest change stands for the chain: building it builds every one
# before it.
ECO_NEWEST := $(lastword $(ECOS))

eco: $(foreach change,$(ECOS),eco-$(change))

eco-picture: $(foreach change,$(ECOS),eco-picture-$(change))

signoff-eco: signoff-eco-$(ECO_NEWEST)
