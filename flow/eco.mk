# ============================================================================
# eco.mk
# Functional ECO of the top on its released layout
# ============================================================================

# The change itself (its name, patches and sign-off configuration) is set
# in its own folder under eco/; this file is the stage that any such change
# runs through. The released RTL, scripts and database stay as they are.

ECO_LEVEL     ?= sumas_irc
ECO_DIR       := $(BUILD_DIR)/eco
ECO_SRC       := $(ECO_DIR)/src
ECO_BUILD     := $(ECO_DIR)/$(ECO_LEVEL)
ECO_START     := $(BUILD_DIR)/$(ECO_LEVEL)

# ----------------------------------------------------------------------------
# Patched copy
# ----------------------------------------------------------------------------
# The copy holds the RTL, the testbench and the design description with the
# change's patches applied; its design description names the copy's files.
ECO_COPY_SOURCES := $(sort $(wildcard rtl/*/*.v tb/*.sv tb/models/*.v)) design.json \
                    $(ECO_PATCHES) flow/common/eco_design.py

$(ECO_DIR)/copy.inputs: $(ECO_COPY_SOURCES) flow-always
	@mkdir -p $(@D)
	@sha256sum $(filter-out flow-always,$^) > $@.new
	@cmp -s $@.new $@ && rm $@.new || mv $@.new $@

$(ECO_SRC)/design.json: $(ECO_DIR)/copy.inputs
	rm -rf $(ECO_SRC)
	mkdir -p $(ECO_SRC)
	cp -r rtl tb design.json $(ECO_SRC)/
	for patch in $(ECO_PATCHES); do \
	    patch -p1 -s -d $(ECO_SRC) < $$patch || exit 1; \
	done
	python3 -B flow/common/eco_design.py --copy $(ECO_SRC) $(ECO_SRC)/design.json

ECO_FILES := $(addprefix $(ECO_SRC)/,$(sumas_irc_FILES))

# ----------------------------------------------------------------------------
# Synthesis of the patched copy
# ----------------------------------------------------------------------------
$(eval $(call synthesis_copy_rule,$(ECO_LEVEL),$(ECO_BUILD),$(ECO_FILES),$(ECO_SRC)/design.json))

# ----------------------------------------------------------------------------
# Netlist difference
# ----------------------------------------------------------------------------
ECO_LEFS  = $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) $(MACRO_LEFS_$(ECO_LEVEL))
ECO_PORTS ?= scan_out\[\d+\]

$(ECO_BUILD)/patch.tcl: $(ECO_BUILD)/synth.v $(ECO_START)/synth.v $(ECO_START)/final.v flow/common/eco_patch.py
	python3 -B flow/common/eco_patch.py --released $(ECO_START)/synth.v --patched $(ECO_BUILD)/synth.v \
	    --layout $(ECO_START)/final.v $(addprefix --lef ,$(ECO_LEFS)) $(addprefix --liberty ,$(KIT_ALL_SLOW_LIBS)) \
	    --prefix eco_$(ECO_NAME) --skip-port '$(ECO_PORTS)' --tcl $@ --report $(ECO_BUILD)/patch.rpt
	@cat $(ECO_BUILD)/patch.rpt | sed -n '2,12p'

# ----------------------------------------------------------------------------
# ECO stage
# ----------------------------------------------------------------------------
# The stage starts from the released final database, which make rebuilds
# with the released scripts, and writes the ECO's own final views.
ECO_STAGE_INPUTS := $(call route_inputs,$(ECO_LEVEL)) flow/common/run_eco.tcl

$(ECO_BUILD)/eco.inputs: $(ECO_STAGE_INPUTS) flow-always
	@mkdir -p $(@D)
	@sha256sum $(filter-out flow-always,$^) > $@.new
	@cmp -s $@.new $@ && rm $@.new || mv $@.new $@

# Touched paths are repaired where they miss these margins, in ps, at the
# global routes; the hold margin is the released flow's.
ECO_SETUP_MARGIN ?= 20
ECO_HOLD_MARGIN  ?= 10

$(ECO_BUILD)/final.odb: $(ECO_START)/final.odb $(ECO_BUILD)/patch.tcl $(ECO_BUILD)/eco.inputs
	env $(call flow_env,$(ECO_LEVEL)) BUILD_DIR=$(CURDIR)/$(ECO_BUILD) CORNERS="$(FLOW_TIMING_CORNERS)" \
	    START_DB=$(CURDIR)/$(ECO_START)/final.odb ECO_NAME=$(ECO_NAME) ECO_CLOCK=clk \
	    ECO_SETUP_MARGIN=$(ECO_SETUP_MARGIN) ECO_HOLD_MARGIN=$(ECO_HOLD_MARGIN) \
	    ECO_PATCH=$(CURDIR)/$(ECO_BUILD)/patch.tcl \
	    $(ROUTER) -exit flow/common/run_eco.tcl > $(ECO_BUILD)/eco.log 2>&1 \
	    || (tail -20 $(ECO_BUILD)/eco.log; exit 1)
	@grep '^eco: ' $(ECO_BUILD)/eco.log

$(ECO_BUILD)/eco_changes.rpt: $(ECO_BUILD)/final.odb ;

$(ECO_BUILD)/final.gds: $(ECO_BUILD)/final.def flow/common/merge_gds.py $(GDS_PARTS_$(ECO_LEVEL))
	klayout -b -r flow/common/merge_gds.py \
	    -rd design_def=$(CURDIR)/$< -rd out=$(CURDIR)/$@ -rd top=$(ECO_LEVEL) \
	    -rd lyt=$(PLATFORM_DIR)/KLayout/asap7.lyt -rd empty='fakeram_.*|frontend_phy' \
	    -rd lefs="$(call GDS_LEFS,$(ECO_LEVEL))" \
	    -rd gds="$(KIT_GDS) $(addprefix $(CURDIR)/,$(GDS_PARTS_$(ECO_LEVEL)))" \
	    > $(ECO_BUILD)/gds.log 2>&1 || (tail -20 $(ECO_BUILD)/gds.log; exit 1)

# ----------------------------------------------------------------------------
# Sign-off configuration
# ----------------------------------------------------------------------------
# The frozen table names the cells that the ECO removed; it is written
# again after every ECO run and committed.
ECO_FROZEN := signoff/$(ECO_SIGNOFF).frozen.toml

$(ECO_FROZEN): $(ECO_BUILD)/eco_changes.rpt flow/common/eco_frozen.py
	python3 -B flow/common/eco_frozen.py --start $(ECO_START)/final.def --changes $< \
	    --name $(notdir $@) > $@.new && mv $@.new $@

.PHONY: eco eco-picture signoff-eco

eco: $(ECO_BUILD)/final.def $(ECO_BUILD)/final.gds $(ECO_BUILD)/final.v $(ECO_BUILD)/final.spef $(ECO_FROZEN)

# The ECO's sign-off alone; its levels check needs the partitions' own runs.
signoff-eco: eco
	signoff run signoff/$(ECO_SIGNOFF).toml -j $(THREADS)

# ----------------------------------------------------------------------------
# Pictures
# ----------------------------------------------------------------------------
# The viewer marks cells only in its window mode, which runs here without a
# screen.
$(ECO_BUILD)/eco.png: $(ECO_BUILD)/final.def $(ECO_BUILD)/eco_changes.rpt flow/common/eco_picture.tcl
	env QT_QPA_PLATFORM=offscreen FLOW_DIR=$(FLOW_DIR) PLATFORM_DIR=$(PLATFORM_DIR) \
	    MACRO_LEFS="$(MACRO_LEFS_$(ECO_LEVEL))" PICTURE_DEF=$(CURDIR)/$< PICTURE_PNG=$(CURDIR)/$@ \
	    PICTURE_DETAIL_PNG=$(CURDIR)/$(ECO_BUILD)/eco_detail.png ECO_CHANGES=$(CURDIR)/$(ECO_BUILD)/eco_changes.rpt \
	    PICTURE_WIDTH=$(PICTURE_WIDTH) openroad -gui -no_init flow/common/eco_picture.tcl \
	    > $(ECO_BUILD)/picture.log 2>&1 || (tail -20 $(ECO_BUILD)/picture.log; exit 1)
	@test -s $(ECO_BUILD)/eco_detail.png || { echo "no detail picture"; exit 1; }

$(ECO_BUILD)/eco_detail.png: $(ECO_BUILD)/eco.png ;

doc/images/$(ECO_LEVEL)_eco_$(ECO_NAME).png: $(ECO_BUILD)/eco.png
	convert $< -resize $(DOC_PICTURE)x -colors 64 $@

doc/images/$(ECO_LEVEL)_eco_$(ECO_NAME)_detail.png: $(ECO_BUILD)/eco_detail.png
	convert $< -resize $(DOC_PICTURE)x -colors 64 $@

eco-picture: doc/images/$(ECO_LEVEL)_eco_$(ECO_NAME).png doc/images/$(ECO_LEVEL)_eco_$(ECO_NAME)_detail.png
