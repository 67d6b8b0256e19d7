# ============================================================================
# metal.mk
# Metal-only change through a level's spare cells
# ============================================================================

# A change that names its level in ECO_METAL_NAME is made on that level's
# newest layout by reconnecting spare cells in metal. The netlist
# difference of flow/eco.mk is mapped onto the spares' functions, and the
# stage keeps every cell, filler and tie cell where it was. The top reads
# the partitions of the change that ECO_PARTITIONS_NAME gives.

METAL_STAGE_INPUTS = $(call route_inputs,$(1)) flow/common/run_metal_eco.tcl flow/common/eco_flops.tcl $(ROUTER_ECO_STEPS)

# $(1) change
define eco_metal_rules
METAL_PARTS_$(1) := $(if $(ECO_PARTITIONS_$(1)),$(ECO_ROOT)/$(ECO_PARTITIONS_$(1)),$(BUILD_DIR))
METAL_VIEWS_$(1) := $(if $(filter sumas_irc,$(ECO_METAL_$(1))),$(foreach block,$(PARTITIONS),$$(METAL_PARTS_$(1))/$(block)/$(block)))

# ----------------------------------------------------------------------------
# Spare functions
# ----------------------------------------------------------------------------
$(ECO_ROOT)/$(1)/$(ECO_LEVEL)/spare_patch.tcl: $(ECO_ROOT)/$(1)/$(ECO_LEVEL)/patch.tcl flow/common/eco_spare_map.py \
                                               flow/common/eco_patch.py
	python3 -B flow/common/eco_spare_map.py --patch $$< $$(addprefix --liberty ,$$(KIT_ALL_SLOW_LIBS)) \
	    --prefix eco_$(1) --tcl $$@ --report $$(@D)/spare_patch.rpt

# ----------------------------------------------------------------------------
# Stage
# ----------------------------------------------------------------------------
$(ECO_ROOT)/$(1)/$(ECO_LEVEL)/metal.inputs: $$(call METAL_STAGE_INPUTS,$(ECO_LEVEL)) \
                                            $$(foreach view,$$(METAL_VIEWS_$(1)),$$(view).lef \
                                              $$(foreach corner,$$(FLOW_CORNERS),$$(view)_$$(corner).lib)) flow-always
	@mkdir -p $$(@D)
	@sha256sum $$(filter-out flow-always,$$^) > $$@.new
	@cmp -s $$@.new $$@ && rm $$@.new || mv $$@.new $$@

$(ECO_ROOT)/$(1)/$(ECO_LEVEL)/final.odb: $$(ECO_START_$(1))/final.odb $(ECO_ROOT)/$(1)/$(ECO_LEVEL)/spare_patch.tcl \
                                         $(ECO_ROOT)/$(1)/$(ECO_LEVEL)/metal.inputs
	env $$(call flow_env,$(ECO_LEVEL)) BUILD_DIR=$(CURDIR)/$$(@D) BUILD_ROOT=$(CURDIR)/$$(METAL_PARTS_$(1)) \
	    CORNERS="$$(FLOW_TIMING_CORNERS)" START_DB=$(CURDIR)/$$(ECO_START_$(1))/final.odb ECO_NAME=$(1) \
	    ECO_CLOCK=clk ECO_PATCH=$(CURDIR)/$$(@D)/spare_patch.tcl ROUTER_ECO_STEPS=$(CURDIR)/$$(ROUTER_ECO_STEPS) \
	    $$(ROUTER) -exit flow/common/run_metal_eco.tcl > $$(@D)/metal.log 2>&1 \
	    || (tail -20 $$(@D)/metal.log; exit 1)
	@grep '^metal: ' $$(@D)/metal.log

$(ECO_ROOT)/$(1)/$(ECO_LEVEL)/final.def: $(ECO_ROOT)/$(1)/$(ECO_LEVEL)/final.odb ;
$(ECO_ROOT)/$(1)/$(ECO_LEVEL)/final.v: $(ECO_ROOT)/$(1)/$(ECO_LEVEL)/final.odb ;
$(ECO_ROOT)/$(1)/$(ECO_LEVEL)/final.spef: $(ECO_ROOT)/$(1)/$(ECO_LEVEL)/final.odb ;
$(ECO_ROOT)/$(1)/$(ECO_LEVEL)/metal.rpt: $(ECO_ROOT)/$(1)/$(ECO_LEVEL)/final.odb ;

$(ECO_ROOT)/$(1)/$(ECO_LEVEL)/final.gds: $(ECO_ROOT)/$(1)/$(ECO_LEVEL)/final.def flow/common/merge_gds.py \
                                         $$(addsuffix final.gds,$$(dir $$(METAL_VIEWS_$(1))))
	klayout -b -r flow/common/merge_gds.py \
	    -rd design_def=$(CURDIR)/$$< -rd out=$(CURDIR)/$$@ -rd top=$(ECO_LEVEL) \
	    -rd lyt=$$(PLATFORM_DIR)/KLayout/asap7.lyt -rd empty='fakeram_.*|frontend_phy' \
	    -rd lefs="$$(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	        $$(foreach vt,R L SL,$$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$$(vt)_1x_220121a.lef) \
	        $$(addprefix $(CURDIR)/,$$(addsuffix .lef,$$(METAL_VIEWS_$(1)))) $(CURDIR)/views/phy/frontend_phy.lef" \
	    -rd gds="$$(KIT_GDS) $$(addprefix $(CURDIR)/,$$(addsuffix final.gds,$$(dir $$(METAL_VIEWS_$(1)))))" \
	    > $$(@D)/gds.log 2>&1 || (tail -20 $$(@D)/gds.log; exit 1)

ECO_OUTPUTS_$(1) += $(ECO_ROOT)/$(1)/$(ECO_LEVEL)/metal.rpt
endef
