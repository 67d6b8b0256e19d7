# ============================================================================
# tools.mk
# Tool commands, kit paths and tool rules
# ============================================================================

# ----------------------------------------------------------------------------
# Tools
# ----------------------------------------------------------------------------
SYNTHESIS_TOOL    := gatesyn
ROUTER            := laypnr
SIMULATOR         := poppy
EQUIVALENCE_TOOL  := eqcheck
TOOL_THREADS      ?= 4

# Router commands of its own, which the flow calls by step
ROUTER_STEPS      := tools/router_steps.tcl
ROUTER_ECO_STEPS  := tools/router_eco_steps.tcl

# ----------------------------------------------------------------------------
# ASAP7 kit
# ----------------------------------------------------------------------------
FLOW_HOME         ?= /opt/orfs/flow
PLATFORM_DIR      ?= $(FLOW_HOME)/platforms/asap7
KIT_LIB_DIR       := $(PLATFORM_DIR)/lib/NLDM

# Threshold flavours offered to synthesis; SLVT is left out while the levels
# close without it.
KIT_FLAVOURS      ?= L R
KIT_SLOW_LIBS     := $(foreach flavour,$(KIT_FLAVOURS),$(sort $(wildcard $(KIT_LIB_DIR)/asap7sc7p5t_*_$(flavour)VT_SS_nldm_2*.lib*)))
KIT_MACRO_LIB      = $(KIT_LIB_DIR)/$(1).lib

# Every flavour, since placement repair may take any of them
KIT_ALL_SLOW_LIBS := $(foreach flavour,L R SL,$(sort $(wildcard $(KIT_LIB_DIR)/asap7sc7p5t_*_$(flavour)VT_SS_nldm_2*.lib*)))

# Procedures that signoff gives the SDC files
SIGNOFF_SDC_DIR   := /opt/signoff

export FLOW_HOME PLATFORM_DIR

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------
SYNTHESIS_EFFORT  ?= medium
SYNTHESIS_DERATE  ?= 1.10

# $(1) level, $(2) output folder, $(3) sources, $(4) prerequisites that
# stand for the sources; the level's TOP, MACROS, BLACKBOXES and VIEWS come
# from the Makefile.
define synthesis_rule_in
$(2)/synth.v: tools/synth.tcl constraints/$(1).func.sdc $(4) $($(1)_VIEWS) | $(BUILD_DIR)
	@mkdir -p $$(@D)
	@echo "synthesis of $(1)"
	@SYNTH_TOP=$($(1)_TOP) \
	 SYNTH_OUT=$$(@D) \
	 SYNTH_THREADS=$(TOOL_THREADS) \
	 SYNTH_EFFORT=$(SYNTHESIS_EFFORT) \
	 SYNTH_LATE_DERATE=$(SYNTHESIS_DERATE) \
	 SYNTH_LIBS="$(KIT_SLOW_LIBS)" \
	 SYNTH_MACRO_LIBS="$(foreach macro,$($(1)_MACROS),$(call KIT_MACRO_LIB,$(macro))) $($(1)_VIEWS)" \
	 SYNTH_BLACKBOXES="$($(1)_BLACKBOXES)" \
	 SYNTH_FILES="$(3)" \
	 SYNTH_SDC=constraints/$(1).func.sdc \
	 SYNTH_SDC_DIR=$(SIGNOFF_SDC_DIR) \
	 $(SYNTHESIS_TOOL) tools/synth.tcl > $$(@D)/synth.log 2>&1 \
	 || { tail -40 $$(@D)/synth.log; exit 1; }
	@grep -h "FLOW-040" $$(@D)/synth.log || true
	@cat $$(@D)/synth_flavours.rpt
endef

# A level from its own sources
synthesis_rule = $(call synthesis_rule_in,$(1),$(BUILD_DIR)/$(1),$($(1)_FILES),$($(1)_FILES))

# A level synthesized again from other sources, as an ECO's patched copy,
# with the same script and settings. $(4) stands for the sources being ready.
synthesis_copy_rule = $(call synthesis_rule_in,$(1),$(2),$(3),$(4))

# ----------------------------------------------------------------------------
# Equivalence of a netlist against the RTL
# ----------------------------------------------------------------------------
# The checker refuses inputs behind a symbolic link or in its working folder,
# so each job runs in the real build folder with its inputs one level below.
# Scan is held off and the stitched scan outputs are compared on neither side.

EQUIVALENCE_BUDGET_S ?= 3600

# $(1) level, $(2) netlist to prove, $(3) job folder
define equivalence_run
	@rm -rf $(3) && mkdir -p $(3)/in
	$(SYNTHESIS_TOOL) ref --top $($(1)_TOP) \
	    $(foreach lib,$(KIT_ALL_SLOW_LIBS) $(foreach macro,$($(1)_MACROS),$(call KIT_MACRO_LIB,$(macro))),--lib $(lib)) \
	    $(foreach box,$($(1)_BLACKBOXES),--blackbox $(box)) \
	    --remove-port scan_out \
	    --findings $(3)/in/ref.findings \
	    -o $(3)/in/ref.v $($(1)_FILES) > $(3)/ref.log 2>&1 \
	    || { tail -20 $(3)/ref.log; exit 1; }
	python3 tools/remove_port.py scan_out $(2) $(3)/in/net.v
	@if [ -d $(BUILD_DIR)/$(1)/synth_stages ]; then cp -r $(BUILD_DIR)/$(1)/synth_stages $(3)/in/stages; fi
	@{ \
	  echo "input_paths:"; \
	  echo "  - ['in/ref.v', 'in/ref.v.boxes']"; \
	  echo "  - ['in/net.v', 'in/ref.v.boxes']"; \
	  echo "verilog_design1_top: '$($(1)_TOP)'"; \
	  echo "verilog_design2_top: '$($(1)_TOP)'"; \
	  echo "liberty_files: [$(subst $(space),$(comma)$(space),$(foreach lib,$(KIT_ALL_SLOW_LIBS) $(foreach macro,$($(1)_MACROS),$(call KIT_MACRO_LIB,$(macro))),'$(lib)'))]"; \
	  echo "mode: replace"; \
	  echo "golden_x: free"; \
	  echo "coarse_cells: true"; \
	  echo "clock: [$(subst $(space),$(comma)$(space),$($(1)_CLOCKS))]"; \
	  $(if $(word 2,$($(1)_CLOCKS)),echo "control_rule: off";) \
	  echo "constants: {scan_en: 0}"; \
	  echo "hints: ['in/stages']"; \
	  echo "budget_wall_s: $(EQUIVALENCE_BUDGET_S)"; \
	  echo "threads: $(TOOL_THREADS)"; \
	  echo "report_json: 'report.json'"; \
	  echo "log_file: 'equivalence.log'"; \
	} > $(3)/job.yaml
	cd $$(realpath $(3)) && $(EQUIVALENCE_TOOL) --config job.yaml > run.log 2>&1; \
	    status=$$?; tail -5 run.log; \
	    if [ $$status -ne 0 ]; then echo "equivalence of $(1) failed (exit $$status)"; exit 1; fi
endef

empty :=
space := $(empty) $(empty)
comma := ,

# ----------------------------------------------------------------------------
# Simulation
# ----------------------------------------------------------------------------
SIMULATOR_FLAGS   ?= --threads 1

# $(1) file list, $(2) top, $(3) plusargs, $(4) log, $(5) folder kept between runs
define simulator_run
	$(SIMULATOR) sim -f $(1) --top $(2) --cache $(5) $(SIMULATOR_FLAGS) $(3) > $(4) 2>&1
endef
