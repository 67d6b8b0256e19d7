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

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------
# Complete clusters, their area share and their distance to the registers on
# each level's spare cell layout of release 1.3. Bounds are those of the
# Sumas-IRC specification, section Spare cells.
SPARES_BUILD             ?= $(BUILD_DIR)/eco/spares
SPARES_PARTS             ?= $(SPARES_BUILD)
SPARES_SHARE_LOW         := 1.0
SPARES_SHARE_HIGH        := 2.0

SPARES_DISTANCE_irc_lane          := 20
SPARES_CONTROL_DISTANCE_irc_lane  := 10
SPARES_CONTROL_irc_lane           := ^u_fetch\. ^[^.]*$$

SPARES_DISTANCE_irc_solver         := 16
SPARES_CONTROL_DISTANCE_irc_solver := 8
SPARES_CONTROL_irc_solver          := ^u_sequencer\. ^u_parser\.

SPARES_DISTANCE_sumas_irc          := 40
SPARES_CONTROL_DISTANCE_sumas_irc  := 20
SPARES_CONTROL_sumas_irc           := ^u_register_file\. ^u_slot_timer\. ^u_ring_node\. ^u_reset_tree\. ^u_\w+_reset_sync\.

SPARES_CELL_LEFS         := $(foreach vt,R L SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef)
SPARES_LEFS_irc_lane     := $(SPARES_CELL_LEFS) $(PLATFORM_DIR)/lef/fakeram_256x64.lef
SPARES_LEFS_irc_solver   := $(SPARES_CELL_LEFS) $(PLATFORM_DIR)/lef/fakeram_256x64.lef $(PLATFORM_DIR)/lef/fakeram_256x128.lef
SPARES_LEFS_sumas_irc     = $(SPARES_CELL_LEFS) $(SPARES_PARTS)/irc_lane/irc_lane.lef \
                            $(SPARES_PARTS)/irc_solver/irc_solver.lef views/phy/frontend_phy.lef

# $(1) level, $(2) DEF
spares_check = $(TARGETS_PYTHON) $(TARGETS_DIR)/spares.py --level $(1) --def $(2) \
               $(addprefix --lef ,$(SPARES_LEFS_$(1))) \
               --distance $(SPARES_DISTANCE_$(1)) --control-distance $(SPARES_CONTROL_DISTANCE_$(1)) \
               $(foreach pattern,$(SPARES_CONTROL_$(1)),--control '$(pattern)') \
               --share-low $(SPARES_SHARE_LOW) --share-high $(SPARES_SHARE_HIGH)

.PHONY: targets-spares targets-spares-bad $(addprefix targets-spares-,$(TARGETS_LEVELS))

targets-spares:
	@failed=0; \
	for level in $(TARGETS_LEVELS); do \
	    $(MAKE) --no-print-directory targets-spares-$$level || failed=$$((failed + 1)); \
	done; \
	echo "targets spares: $$failed of $(words $(TARGETS_LEVELS)) levels failed"; \
	[ $$failed -eq 0 ]

$(addprefix targets-spares-,$(TARGETS_LEVELS)): targets-spares-%:
	@$(call spares_check,$*,$(SPARES_BUILD)/$*/final.def)

# ----------------------------------------------------------------------------
# Spare cell check on damaged layouts
# ----------------------------------------------------------------------------
# Copies of the lane's layout without one whole cluster and without one
# cell of another. The check must fail on each, at its cluster line.
SPARES_BAD_LEVEL   ?= irc_lane
SPARES_BAD_CLUSTER ?= spare_c003_
SPARES_BAD_CELL    ?= spare_c005_nand2_1
SPARES_BAD_DIR     := $(BUILD_DIR)/targets/spares_bad

# Drops the components whose name starts with $(1) from DEF $(2) into $(3)
spares_drop = awk -v drop="$(1)" \
    'NR == FNR { if ($$1 == "COMPONENTS") inside = 1; if ($$1 == "END") inside = 0; \
                 if (inside && $$1 == "-" && index($$2, drop) == 1) removed++; next } \
     $$1 == "COMPONENTS" { inside = 1; if (!removed) exit 1; $$2 -= removed } \
     $$1 == "END" && $$2 == "COMPONENTS" { inside = 0 } \
     inside && $$1 == "-" && index($$2, drop) == 1 { next } \
     { print }' $(2) $(2) > $(3)

targets-spares-bad:
	@mkdir -p $(SPARES_BAD_DIR)
	@start=$(SPARES_BUILD)/$(SPARES_BAD_LEVEL)/final.def; \
	test -f $$start || { echo "targets spares bad: FAIL (no $$start)"; exit 1; }; \
	failed=0; \
	for drop in $(SPARES_BAD_CLUSTER) $(SPARES_BAD_CELL); do \
	    copy=$(SPARES_BAD_DIR)/$(SPARES_BAD_LEVEL).without_$$drop.def; \
	    $(call spares_drop,$$drop,$$start,$$copy) \
	        || { echo "targets spares bad: FAIL ($$start holds no $$drop)"; exit 1; }; \
	    echo "== $$copy"; \
	    $(call spares_check,$(SPARES_BAD_LEVEL),$$copy) > $$copy.log; \
	    status=$$?; \
	    cat $$copy.log; \
	    if [ $$status -eq 0 ] || ! grep -q '^FAIL spares/$(SPARES_BAD_LEVEL)/clusters:' $$copy.log; then \
	        echo "targets spares bad: FAIL (the check passed $$copy or did not fail at its clusters)"; \
	        failed=$$((failed + 1)); \
	    fi; \
	done; \
	echo "targets spares bad: $$failed of 2 damaged layouts passed the check"; \
	[ $$failed -eq 0 ]

# ----------------------------------------------------------------------------
# GDS layers
# ----------------------------------------------------------------------------
# Two GDS files of one level, such as a release and its threshold flavour
# swap, compared layer by layer over the whole flattened hierarchy. Only
# the threshold implant layers may differ.
GDS_LAYERS_OLD     ?=
GDS_LAYERS_NEW     ?=
GDS_LAYERS_TOP     ?=
GDS_LAYERS_THREADS ?= 4
GDS_LAYERS_TILE    ?= 40
GDS_LAYERS_TECH    := $(PLATFORM_DIR)/KLayout/asap7.lyt
GDS_LAYERS_CELLS   := $(foreach vt,R L SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)

# $(1) old GDS, $(2) new GDS, $(3) top cell
gds_layers_check = $(TARGETS_PYTHON) $(TARGETS_DIR)/gds_layers.py --old $(1) --new $(2) --top $(3) \
                   --tech $(GDS_LAYERS_TECH) $(addprefix --cells ,$(GDS_LAYERS_CELLS)) \
                   --threads $(GDS_LAYERS_THREADS) --tile $(GDS_LAYERS_TILE)

.PHONY: targets-gds-layers targets-gds-layers-twins targets-gds-layers-bad

targets-gds-layers:
	@if [ -z "$(GDS_LAYERS_OLD)" ] || [ -z "$(GDS_LAYERS_NEW)" ] || [ -z "$(GDS_LAYERS_TOP)" ]; then \
	    echo "targets gds layers: FAIL (give GDS_LAYERS_OLD, GDS_LAYERS_NEW and GDS_LAYERS_TOP)"; \
	    exit 1; \
	fi
	@$(call gds_layers_check,$(GDS_LAYERS_OLD),$(GDS_LAYERS_NEW),$(GDS_LAYERS_TOP))

# ----------------------------------------------------------------------------
# GDS layer check on changed copies
# ----------------------------------------------------------------------------
# A copy of the lane's spare cell GDS with a few LVT cells given their RVT
# twin must pass, with threshold layers differing. The same copy with one
# more cell moved by a few sites must fail.
GDS_LAYERS_BAD_LEVEL ?= irc_lane
GDS_LAYERS_BAD_START ?= $(SPARES_BUILD)/$(GDS_LAYERS_BAD_LEVEL)/final.gds
GDS_LAYERS_BAD_SWAP  ?= 5
GDS_LAYERS_BAD_MOVE  ?= 4
GDS_LAYERS_BAD_DIR   := $(BUILD_DIR)/targets/gds_layers

# ASAP7 placement site width, um
GDS_LAYERS_SITE      := 0.054

# $(1) copy, $(2) options of the copy
gds_layers_variant = $(TARGETS_PYTHON) $(TARGETS_DIR)/gds_variant.py --gds $(GDS_LAYERS_BAD_START) \
                     --top $(GDS_LAYERS_BAD_LEVEL) --out $(1) --site $(GDS_LAYERS_SITE) $(2)

targets-gds-layers-twins:
	@mkdir -p $(GDS_LAYERS_BAD_DIR)
	@test -f $(GDS_LAYERS_BAD_START) || { echo "targets gds layers twins: FAIL (no $(GDS_LAYERS_BAD_START))"; exit 1; }
	@copy=$(GDS_LAYERS_BAD_DIR)/$(GDS_LAYERS_BAD_LEVEL).twins.gds; \
	$(call gds_layers_variant,$$copy,--swap $(GDS_LAYERS_BAD_SWAP)) \
	    || { echo "targets gds layers twins: FAIL (no copy made)"; exit 1; }; \
	$(call gds_layers_check,$(GDS_LAYERS_BAD_START),$$copy,$(GDS_LAYERS_BAD_LEVEL)) > $$copy.log; \
	status=$$?; \
	cat $$copy.log; \
	if [ $$status -ne 0 ] || ! grep -q '^differing layers: ' $$copy.log || grep -qx 'differing layers: none' $$copy.log; then \
	    echo "targets gds layers twins: FAIL (the check failed $$copy or found no layer differing)"; \
	    exit 1; \
	fi; \
	echo "targets gds layers twins: PASS"

targets-gds-layers-bad:
	@mkdir -p $(GDS_LAYERS_BAD_DIR)
	@test -f $(GDS_LAYERS_BAD_START) || { echo "targets gds layers bad: FAIL (no $(GDS_LAYERS_BAD_START))"; exit 1; }
	@copy=$(GDS_LAYERS_BAD_DIR)/$(GDS_LAYERS_BAD_LEVEL).moved.gds; \
	$(call gds_layers_variant,$$copy,--swap $(GDS_LAYERS_BAD_SWAP) --move $(GDS_LAYERS_BAD_MOVE)) \
	    || { echo "targets gds layers bad: FAIL (no copy made)"; exit 1; }; \
	$(call gds_layers_check,$(GDS_LAYERS_BAD_START),$$copy,$(GDS_LAYERS_BAD_LEVEL)) > $$copy.log; \
	status=$$?; \
	cat $$copy.log; \
	if [ $$status -eq 0 ] || ! grep -q '^FAIL gds_layers/$(GDS_LAYERS_BAD_LEVEL)/layers: .*beyond the threshold layers' $$copy.log; then \
	    echo "targets gds layers bad: FAIL (the check passed $$copy or did not fail at its layers)"; \
	    exit 1; \
	fi; \
	echo "targets gds layers bad: PASS (the check failed the moved cell)"
