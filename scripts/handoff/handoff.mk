# ============================================================================
# handoff.mk
# Hand-off views of Sumas-IRC for chip integration
# ============================================================================

HANDOFF_VIEWS_DIR  := views/sumas_irc
HANDOFF_SCRIPTS    := scripts/handoff
HANDOFF_LEVELS     := sumas_irc irc_lane irc_solver
HANDOFF_PARTITIONS := irc_lane irc_solver
HANDOFF_MODES      := func shift
HANDOFF_CORNERS    := slow typical fast
HANDOFF_TOLERANCE  ?= 5

# Release 1.0 is the released layout of every level. A later release takes
# its top from an ECO's build folder, and its partitions from the change
# that placed their spares, or as released.
HANDOFF_DIR        := $(BUILD_DIR)/handoff
HANDOFF_CHECK_DIR  := $(BUILD_DIR)/handoff_check
HANDOFF_RELEASES   :=

# The top's model is checked against flat timing in both modes at the
# corners that sign-off times; a changed model for a check of the check is
# passed as HANDOFF_CHECK_LIB_<release>_<corner>.
HANDOFF_CHECK_CORNERS := slow fast

.PHONY: handoff handoff-views handoff-check

# Names the layout that a generated file comes from, for its first lines
layout_id = $(1)/final.def (SHA-256 $$(sha256sum $(1)/final.def | cut -c1-16))

# Build folder of a level: $(1) the top's folder, $(2) level, $(3) the
# partitions' root when a release has partitions of its own
handoff_level_dir = $(if $(filter sumas_irc,$(2)),$(1),$(or $(3),$(BUILD_DIR))/$(2))

# ----------------------------------------------------------------------------
# Copies
# ----------------------------------------------------------------------------
# $(1) release, $(2) hand-off file, $(3) its source
define handoff_copy
HANDOFF_FILES_$(1) += $(2)
$(2): $(3)
	@mkdir -p $$(@D)
	cp $$< $$@
endef

# ----------------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------------
# Each mode's constraints of each level, with the budgets' reference
# registers named as sign-off's helper finds them on the final layout.
# $(1) release, $(2) level, $(3) mode, $(4) level's build folder,
# $(5) hand-off folder, $(6) check folder
define handoff_sdc
HANDOFF_FILES_$(1) += $(5)/sdc/$(2).$(3).sdc
$(5)/sdc/$(2).$(3).sdc: constraints/$(2).$(3).sdc $(4)/final.odb $(4)/final.spef \
                        $(4)/final.def $(HANDOFF_SCRIPTS)/handoff_sdc.tcl $(FLOW_KIT) flow/$(2)/setup.tcl \
                        $(LEVEL_VIEWS_$(2))
	@mkdir -p $$(@D) $(6)
	env $$(call flow_env,$(2)) BUILD_DIR=$(CURDIR)/$(4) SDC=$(CURDIR)/constraints/$(2).$(3).sdc \
	    START_DB=$(CURDIR)/$(4)/final.odb CORNERS="$(FLOW_TIMING_CORNERS)" \
	    HANDOFF_SOURCE_SDC=constraints/$(2).$(3).sdc HANDOFF_SDC=$(CURDIR)/$$@ \
	    HANDOFF_LAYOUT_ID="$$(call layout_id,$(4))" \
	    $(ROUTER) -exit $(HANDOFF_SCRIPTS)/handoff_sdc.tcl > $(6)/$(2).$(3).sdc.log 2>&1 \
	    || { tail -20 $(6)/$(2).$(3).sdc.log; rm -f $$@; exit 1; }
endef

# ----------------------------------------------------------------------------
# Views of an ECO's top
# ----------------------------------------------------------------------------
# The released top's abstract and models come from the flow's views rule.
# An ECO's top gets them here from its own final database, one corner a
# session as there, written into its own build folder.
# $(1) the top's build folder, $(2) the partitions' root when the release
# has partitions of its own
define handoff_top_views
$(1)/sumas_irc_fast.lib: $(1)/final.odb $(call views_inputs,sumas_irc)
	for corner in $(FLOW_CORNERS); do \
	    env $$(call flow_env,sumas_irc) BUILD_DIR=$(CURDIR)/$(1) BUILD_ROOT=$(CURDIR)/$(or $(2),$(BUILD_DIR)) \
	        SDC=$(abspath $(call flow_view_sdc,sumas_irc)) \
	        START_DB=$(CURDIR)/$(1)/final.odb CORNER=$$$$corner \
	        $(ROUTER) -exit flow/common/run_views.tcl > $(1)/sumas_irc_$$$$corner.log 2>&1 \
	        || (tail -20 $(1)/sumas_irc_$$$$corner.log; exit 1); \
	done

$(1)/sumas_irc.lef $(1)/sumas_irc_slow.lib $(1)/sumas_irc_typical.lib: $(1)/sumas_irc_fast.lib ;
endef

# ----------------------------------------------------------------------------
# Spare cells
# ----------------------------------------------------------------------------
# Release 1.3 was delivered before any spare was used, with lists whose
# first line gives no counts. Its lists keep that line, so that the
# release rebuilds as delivered.
HANDOFF_SPARES_HEADER_1.3 := plain

# $(1) release, $(2) level, $(3) level's build folder, $(4) hand-off folder
define handoff_spares
HANDOFF_FILES_$(1) += $(4)/spares/$(2)_spares.csv
$(4)/spares/$(2)_spares.csv: $(3)/final.def $(HANDOFF_SCRIPTS)/spares.py
	@mkdir -p $$(@D)
	python3 -B $(HANDOFF_SCRIPTS)/spares.py --header $(or $(HANDOFF_SPARES_HEADER_$(1)),counts) $$< $$@
endef

# ============================================================================
# One release
# ============================================================================
# $(1) release, $(2) the top's build folder, $(3) hand-off folder,
# $(4) check folder, $(5) flat timing folder, $(6) the partitions' root
# when the release has partitions of its own
define handoff_release
HANDOFF_RELEASES += $(1)

$(if $(filter-out $(BUILD_DIR)/sumas_irc,$(2)),$(eval $(call handoff_top_views,$(2),$(6))))

# GDS of the top with the partitions merged; the PHY stays its own empty cell.
$(eval $(call handoff_copy,$(1),$(3)/gds/sumas_irc.gds,$(2)/final.gds))

$(foreach block,$(HANDOFF_PARTITIONS), \
    $(eval $(call handoff_copy,$(1),$(3)/lef/$(block).lef,$(or $(6),$(BUILD_DIR))/$(block)/$(block).lef)) \
    $(foreach corner,$(HANDOFF_CORNERS), \
        $(eval $(call handoff_copy,$(1),$(3)/lib/$(block)_$(corner).lib,$(or $(6),$(BUILD_DIR))/$(block)/$(block)_$(corner).lib))))

# A release with partitions of its own also hands over their GDS and the
# spare cells of every level.
$(if $(6),$(foreach block,$(HANDOFF_PARTITIONS), \
    $(eval $(call handoff_copy,$(1),$(3)/gds/$(block).gds,$(6)/$(block)/final.gds))))
$(if $(6),$(foreach level,$(HANDOFF_LEVELS),$(eval $(call handoff_spares,$(1),$(level),$(call handoff_level_dir,$(2),$(level),$(6)),$(3)))))

$(eval $(call handoff_copy,$(1),$(3)/lef/frontend_phy.lef,views/phy/frontend_phy.lef))
$(foreach corner,$(HANDOFF_CORNERS), \
    $(eval $(call handoff_copy,$(1),$(3)/lib/frontend_phy_$(corner).lib,views/phy/frontend_phy_$(corner).lib)))
$(eval $(call handoff_copy,$(1),$(3)/netlist/frontend_phy_stub.v,views/phy/frontend_phy_stub.v))

# Final netlists with scan, and the final extraction of each level
$(foreach level,$(HANDOFF_LEVELS), \
    $(eval $(call handoff_copy,$(1),$(3)/netlist/$(level).v,$(call handoff_level_dir,$(2),$(level),$(6))/final.v)) \
    $(eval $(call handoff_copy,$(1),$(3)/spef/$(level).spef,$(call handoff_level_dir,$(2),$(level),$(6))/final.spef)))

# Top abstract and timing model. The router's abstract gets its supply pins
# at the bumps of the sign-off table, and the model's first line names this
# build instead of the tool.
HANDOFF_FILES_$(1) += $(3)/lef/sumas_irc.lef
$(3)/lef/sumas_irc.lef: $(2)/sumas_irc.lef $(2)/final.def $(HANDOFF_SCRIPTS)/abstract.py flow/sumas_irc/bumps.py
	@mkdir -p $$(@D)
	python3 -B $(HANDOFF_SCRIPTS)/abstract.py --lef $$< --def $(2)/final.def --out $$@

HANDOFF_TOP_LIBS_$(1) := $(foreach corner,$(HANDOFF_CORNERS),$(3)/lib/sumas_irc_$(corner).lib)
HANDOFF_FILES_$(1) += $$(HANDOFF_TOP_LIBS_$(1))
$$(HANDOFF_TOP_LIBS_$(1)): $(3)/lib/sumas_irc_%.lib: $(2)/sumas_irc_%.lib $(2)/final.def
	@mkdir -p $$(@D)
	@head -1 $$< | grep -q '^/\* generated-by: ' || { echo "$$<: first line is not the writer's"; exit 1; }
	layout="$$(call layout_id,$(2))"; \
	sed "1c /* $$(notdir $$@): generated by flow/common/run_views.tcl (write_timing_model) from $$$$layout; do not edit. */" $$< > $$@

# Flat netlist
HANDOFF_NETLISTS_$(1) := $(foreach level,irc_lane irc_solver sumas_irc,$(call handoff_level_dir,$(2),$(level),$(6))/final.v)
HANDOFF_FILES_$(1) += $(3)/netlist/sumas_irc_flat.v
$(3)/netlist/sumas_irc_flat.v: $$(HANDOFF_NETLISTS_$(1)) \
                               $(HANDOFF_SCRIPTS)/flat_netlist.tcl views/phy/frontend_phy.lef views/phy/frontend_phy_slow.lib
	@mkdir -p $$(@D) $(4)
	env FLOW_DIR=$(FLOW_DIR) PLATFORM_DIR=$(PLATFORM_DIR) PHY_DIR=$(CURDIR)/views/phy \
	    HANDOFF_NETLISTS="$$(addprefix $(CURDIR)/,$$(HANDOFF_NETLISTS_$(1)))" HANDOFF_FLAT_NETLIST=$(CURDIR)/$$@ \
	    $(ROUTER) -exit $(HANDOFF_SCRIPTS)/flat_netlist.tcl > $(4)/flat_netlist.log 2>&1 \
	    || { tail -20 $(4)/flat_netlist.log; rm -f $$@; exit 1; }

# The chains are traced through the flat netlist, which fails on a chain
# that the flattening broke, and their lengths go with the hand-off.
HANDOFF_FILES_$(1) += $(3)/reports/scan_chains.rpt
$(3)/reports/scan_chains.rpt: $(3)/netlist/sumas_irc_flat.v scripts/scan_shift/scan_chains.py
	@mkdir -p $$(@D) $(4)
	python3 -B scripts/scan_shift/scan_chains.py --top sumas_irc --chains $(SCAN_CHAINS_sumas_irc) \
	    --parameters $(4)/scan_chains.svh --report $$@ $$< \
	    || { rm -f $$@; exit 1; }

$(foreach level,$(HANDOFF_LEVELS),$(foreach mode,$(HANDOFF_MODES), \
    $(eval $(call handoff_sdc,$(1),$(level),$(mode),$(call handoff_level_dir,$(2),$(level),$(6)),$(3),$(4)))))

# Flat timing reports
HANDOFF_FLAT_INPUTS_$(1)  := $(foreach level,$(HANDOFF_LEVELS),$(call handoff_level_dir,$(2),$(level),$(6))/final.v \
                                 $(call handoff_level_dir,$(2),$(level),$(6))/final.spef) \
                             $(FLAT_PHY_LIB_slow) $(FLAT_PHY_LIB_fast)
HANDOFF_FLAT_REPORTS_$(1) := $(foreach mode,$(FLAT_TIMING_MODES),$(foreach corner,$(FLAT_TIMING_CORNERS), \
                                 $(3)/reports/flat_timing/$(mode).$(corner).log))
HANDOFF_FILES_$(1) += $$(HANDOFF_FLAT_REPORTS_$(1))

$$(HANDOFF_FLAT_REPORTS_$(1)) &: $$(HANDOFF_FLAT_INPUTS_$(1)) $(FLAT_TIMING_SCRIPT) scripts/flat_timing/flat_design.tcl \
                                 $(FLAT_SDC_func) $(FLAT_SDC_shift)
	$$(MAKE) --no-print-directory flat_timing FLAT_TIMING_DIR=$(5) \
	    $(foreach level,$(HANDOFF_LEVELS),FLAT_NETLIST_$(level)=$(call handoff_level_dir,$(2),$(level),$(6))/final.v \
	        FLAT_SPEF_$(level)=$(call handoff_level_dir,$(2),$(level),$(6))/final.spef)
	@mkdir -p $(3)/reports/flat_timing
	cp $$(patsubst $(3)/reports/flat_timing/%,$(5)/%,$$(HANDOFF_FLAT_REPORTS_$(1))) \
	    $(3)/reports/flat_timing/

# Model against flat timing. In each mode and at each corner a flat
# session under the hand-off constraints measures the reference registers
# and writes plain budgets, then a flat session and a model session time
# each port group against them. Any difference beyond the tolerance fails.
HANDOFF_CHECK_SDCS_$(1) := $(foreach mode,$(HANDOFF_MODES),$(3)/sdc/sumas_irc.$(mode).sdc)
$(foreach corner,$(HANDOFF_CHECK_CORNERS),$(eval HANDOFF_CHECK_LIB_$(1)_$(corner) ?= $(3)/lib/sumas_irc_$(corner).lib))

HANDOFF_CHECK_ENV_$(1) = PLATFORM_DIR=$(PLATFORM_DIR) CHECK_DIR=$(4) \
    $(foreach mode,$(HANDOFF_MODES),CHECK_SDC_$(mode)=$(3)/sdc/sumas_irc.$(mode).sdc) \
    CHECK_TOLERANCE=$(HANDOFF_TOLERANCE) \
    $(foreach corner,$(HANDOFF_CHECK_CORNERS),CHECK_PHY_LIB_$(corner)=$(FLAT_PHY_LIB_$(corner)) \
        CHECK_MODEL_LIB_$(corner)=$$(HANDOFF_CHECK_LIB_$(1)_$(corner))) \
    CHECK_FLAT_DESIGN=scripts/flat_timing/flat_design.tcl \
    $(foreach level,$(HANDOFF_LEVELS),CHECK_NETLIST_$(level)=$(call handoff_level_dir,$(2),$(level),$(6))/final.v \
        CHECK_SPEF_$(level)=$(call handoff_level_dir,$(2),$(level),$(6))/final.spef)

HANDOFF_FILES_$(1) += $(3)/reports/model_check.log
$(3)/reports/model_check.log: $$(HANDOFF_CHECK_SDCS_$(1)) \
                              $$(foreach corner,$(HANDOFF_CHECK_CORNERS),$$(HANDOFF_CHECK_LIB_$(1)_$$(corner))) \
                              $$(HANDOFF_FLAT_INPUTS_$(1)) $(HANDOFF_SCRIPTS)/model_check.tcl scripts/flat_timing/flat_design.tcl
	@rm -f $$@
	$$(MAKE) --no-print-directory handoff-check-$(1)
	@mkdir -p $$(@D)
	cp $(4)/model_check.log $$@

# One chain of sessions a mode and corner, all four at once on one thread
# each. Old logs are removed first, so that a session that never ran fails.
HANDOFF_CHECK_LOGS_$(1) := $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CHECK_CORNERS), \
                               $(foreach session,reference flat model,$(4)/$(session).$(mode).$(corner).log)))

.PHONY: handoff-$(1) handoff-check-$(1)

handoff-check-$(1):
	@mkdir -p $(4)
	@rm -f $$(HANDOFF_CHECK_LOGS_$(1))
	@for mode in $(HANDOFF_MODES); do \
	    for corner in $(HANDOFF_CHECK_CORNERS); do \
	        ( for session in reference flat model; do \
	              env $$(HANDOFF_CHECK_ENV_$(1)) CHECK_MODE=$$$$mode CHECK_CORNER=$$$$corner CHECK_SESSION=$$$$session \
	                  $(ROUTER) -exit $(HANDOFF_SCRIPTS)/model_check.tcl \
	                  > $(4)/$$$$session.$$$$mode.$$$$corner.log 2>&1 || exit 1; \
	          done ) & \
	    done; \
	done; \
	wait
	@failed=0; sessions=0; \
	for mode in $(HANDOFF_MODES); do \
	    for corner in $(HANDOFF_CHECK_CORNERS); do \
	        for session in reference flat model; do \
	            log=$(4)/$$$$session.$$$$mode.$$$$corner.log; sessions=$$$$((sessions + 1)); \
	            grep -qx "MODEL CHECK $$$$session $$$$mode $$$$corner PASS" $$$$log 2>/dev/null \
	                || { failed=$$$$((failed + 1)); grep -h "^fault: " $$$$log 2>/dev/null; \
	                     echo "model check $$$$session $$$$mode $$$$corner: FAIL ($$$$log)"; }; \
	        done; \
	    done; \
	done; \
	for mode in $(HANDOFF_MODES); do \
	    for corner in $(HANDOFF_CHECK_CORNERS); do \
	        sed -n '/^group /,/^tolerance: /p' $(4)/model.$$$$mode.$$$$corner.log 2>/dev/null | grep -v '^\['; \
	    done; \
	done > $(4)/model_check.log; \
	cat $(4)/model_check.log; \
	echo "model check: $$$$failed of $$$$sessions sessions failed"; \
	[ $$$$failed -eq 0 ]

# Everything is rebuilt from the final databases, and the manifest is
# written last, with the commit of the tree that built it.
handoff-$(1): $$(HANDOFF_FILES_$(1))
	python3 -B $(HANDOFF_SCRIPTS)/manifest.py $(3) $(3)/MANIFEST.tsv
endef

# ----------------------------------------------------------------------------
# Releases
# ----------------------------------------------------------------------------
$(eval $(call handoff_release,1.0,$(BUILD_DIR)/sumas_irc,$(HANDOFF_DIR),$(HANDOFF_CHECK_DIR),$(FLAT_TIMING_DIR)))

# Each ECO's release, in order, from its own build folder
handoff_eco_release = $(call handoff_release,$(ECO_RELEASE_$(1)),$(ECO_BUILD_$(1)),$(BUILD_DIR)/handoff_$(ECO_RELEASE_$(1)),$(BUILD_DIR)/handoff_check_$(ECO_RELEASE_$(1)),$(ECO_DIR_$(1))/flat_timing,$(if $(ECO_LEVELS_$(1)),$(ECO_DIR_$(1)),$(if $(ECO_PARTITIONS_$(1)),$(ECO_ROOT)/$(ECO_PARTITIONS_$(1)))))

$(foreach change,$(ECOS),$(eval $(call handoff_eco_release,$(change))))

# ----------------------------------------------------------------------------
# Targets
# ----------------------------------------------------------------------------
handoff: $(addprefix handoff-,$(HANDOFF_RELEASES))

handoff-check: handoff-check-1.0

# Largest change of any model arc per port group from each release to the
# next, at the corners of the model check, kept with the later release's
# check files
HANDOFF_DIFFERENCES :=

# $(1) earlier release, $(2) later release, $(3) corner
define handoff_difference
HANDOFF_DIFFERENCES += $(BUILD_DIR)/handoff_check_$(2)/model_difference.$(3).rpt
$(BUILD_DIR)/handoff_check_$(2)/model_difference.$(3).rpt: $(call handoff_dir,$(1))/lib/sumas_irc_$(3).lib \
        $(call handoff_dir,$(2))/lib/sumas_irc_$(3).lib $(HANDOFF_SCRIPTS)/model_difference.py
	@mkdir -p $$(@D)
	python3 -B $(HANDOFF_SCRIPTS)/model_difference.py --before $(call handoff_dir,$(1))/lib/sumas_irc_$(3).lib \
	    --after $(call handoff_dir,$(2))/lib/sumas_irc_$(3).lib > $$@.new && mv $$@.new $$@
endef

handoff_dir = $(if $(filter 1.0,$(1)),$(HANDOFF_DIR),$(BUILD_DIR)/handoff_$(1))

HANDOFF_PAIRS := $(join $(wordlist 1,$(words $(ECOS)),$(HANDOFF_RELEASES)),$(addprefix :,$(wordlist 2,$(words $(HANDOFF_RELEASES)),$(HANDOFF_RELEASES))))
$(foreach pair,$(HANDOFF_PAIRS),$(foreach corner,$(HANDOFF_CHECK_CORNERS), \
    $(eval $(call handoff_difference,$(word 1,$(subst :, ,$(pair))),$(word 2,$(subst :, ,$(pair))),$(corner)))))

.PHONY: handoff-difference

handoff-difference: $(HANDOFF_DIFFERENCES)
	@for report in $^; do echo "== $$report"; cat $$report; done

# The top's LEF, Liberty and SDC of Release 1.0 and of the newest ECO's
# release are committed under views/ and sign-off compares them with these
# builds ([[rebuilt]]), so every new layout of any level needs
# 'make handoff-views' and a commit of the result.
HANDOFF_NEWEST       := $(ECO_RELEASE_$(ECO_NEWEST))
HANDOFF_NEWEST_VIEWS := $(HANDOFF_VIEWS_DIR)_$(HANDOFF_NEWEST)

# $(1) release
handoff_committed = $(call handoff_dir,$(1))/lef/sumas_irc.lef $(HANDOFF_TOP_LIBS_$(1)) \
                    $(foreach mode,$(HANDOFF_MODES),$(call handoff_dir,$(1))/sdc/sumas_irc.$(mode).sdc)

# Every release whose views are committed is built ahead of sign-off.
HANDOFF_COMMITTED := $(call handoff_committed,1.0) $(call handoff_committed,$(HANDOFF_NEWEST)) \
                     $(foreach release,$(filter-out 1.0 $(HANDOFF_NEWEST),$(HANDOFF_RELEASES)), \
                         $(if $(wildcard $(HANDOFF_VIEWS_DIR)_$(release)),$(call handoff_committed,$(release))))

handoff-views: $(HANDOFF_COMMITTED) $(HANDOFF_DIR)/reports/model_check.log \
               $(call handoff_dir,$(HANDOFF_NEWEST))/reports/model_check.log
	@mkdir -p $(HANDOFF_VIEWS_DIR) $(HANDOFF_NEWEST_VIEWS)
	cp $(call handoff_committed,1.0) $(HANDOFF_VIEWS_DIR)/
	cp $(call handoff_committed,$(HANDOFF_NEWEST)) $(HANDOFF_NEWEST_VIEWS)/
