# Gladewater-SEA build

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

DESIGN := sea
export THREADS ?= 8
export PDK_ROOT ?= /opt/pdk
export FLOW_HOME ?= /opt/orfs/flow

# Kit views, slow corner
# The technology and cell LEF are the kit's flow copies, which the sign-off reads too. They differ
# from libs.ref in the TopMetal1 pitch and the names of the generated via rules.
KIT := $(PDK_ROOT)/ihp-sg13g2/libs.ref
KIT_FLOW_LEF := $(FLOW_HOME)/platforms/ihp-sg13g2/lef
SRAMS := RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_1P_256x32_c2_bm_bist
export KIT_TECH_LEF := $(KIT_FLOW_LEF)/sg13g2_tech.lef
export KIT_CELL_LEF := $(KIT_FLOW_LEF)/sg13g2_stdcell.lef
export KIT_SRAM_LEFS := $(foreach sram,$(SRAMS),$(KIT)/sg13g2_sram/lef/$(sram).lef)
export KIT_SLOW_LIBS := $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
    $(foreach sram,$(SRAMS),$(KIT)/sg13g2_sram/lib/$(sram)_slow_1p08V_125C.lib)

# Sources
RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null \
    || ls rtl/*.sv)
FUNCTION_SDC := constraints/sea_func.sdc
SHIFT_SDC := constraints/sea_shift.sdc

SYNTH_DIR ?= build/synth
export FLOW_DIR ?= build/flow
EQUIV_DIR := $(FLOW_DIR)/equivalence
EQUIV_BUDGET_S ?= 1800
export NETLIST := $(SYNTH_DIR)/$(DESIGN).v

include tools/tools.mk

FLOW_COMMON := flow/settings.tcl flow/common.tcl
STAGES := 1_floorplan 2_macros 3_pins 4_scan_swap 5_grid 6_global_place 7_scan_stitch 8_place
PLACED_DEF := $(FLOW_DIR)/8_place.def

.PHONY: all synth floorplan place ci-flow early check-floorplan equivalence clean-flow FORCE
all: place

# Rewrite a stamp only when the content of its inputs changes, so that dates alone redo nothing
define hash_inputs
	@mkdir -p $(@D)
	@cat $(filter-out FORCE,$^) | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "inputs of $(@F) changed"; fi
endef

# Synthesis
$(SYNTH_DIR)/inputs.hash: $(RTL_FILES) $(FUNCTION_SDC) tools/synth.tcl $(KIT_TECH_LEF) FORCE
	$(hash_inputs)

$(NETLIST): $(SYNTH_DIR)/inputs.hash
	@mkdir -p $(SYNTH_DIR)
	$(call run_synthesis,$(SYNTH_DIR),$(FUNCTION_SDC),$(RTL_FILES),$(SYNTH_DIR)/synth.log)

synth: $(NETLIST)

# Layout stages, each from the database of the one before
$(FLOW_DIR)/1_floorplan.hash: $(NETLIST) $(FUNCTION_SDC) flow/1_floorplan.tcl $(FLOW_COMMON) $(KIT_TECH_LEF) FORCE
	$(hash_inputs)

define stage_rule
$(FLOW_DIR)/$(2).hash: $(FLOW_DIR)/$(1).odb $(FUNCTION_SDC) flow/$(2).tcl $(FLOW_COMMON) FORCE
	$$(hash_inputs)
endef
$(foreach index,2 3 4 5 6 7 8,$(eval $(call stage_rule,$(word $(index),0 $(STAGES)),$(word $(index),$(STAGES)))))

$(FLOW_DIR)/%.odb: $(FLOW_DIR)/%.hash
	$(call run_layout,flow/$*.tcl,$(FLOW_DIR)/$*.log)

$(FLOW_DIR)/%.def: $(FLOW_DIR)/%.odb
	@test -f $@

floorplan: $(FLOW_DIR)/5_grid.odb
place: $(FLOW_DIR)/8_place.odb

# Equivalence of the stitched netlist with the RTL
$(EQUIV_DIR)/inputs.hash: $(FLOW_DIR)/7_scan_stitch.odb $(RTL_FILES) tools/equivalence.yaml FORCE
	$(hash_inputs)

$(EQUIV_DIR)/passed: $(EQUIV_DIR)/inputs.hash
	rm -rf $(EQUIV_DIR)/in && mkdir -p $(EQUIV_DIR)/in
	cp -r $(SYNTH_DIR)/stages $(EQUIV_DIR)/in/stages
	$(call run_reference,$(EQUIV_DIR)/in/ref.v,$(RTL_FILES),$(EQUIV_DIR)/reference.log)
	$(call strip_scan_outputs,$(FLOW_DIR)/7_scan_stitch.v,$(EQUIV_DIR)/in/net.v)
	$(call run_equivalence,$(EQUIV_DIR),$(EQUIV_DIR)/run.log)
	touch $@

equivalence: $(EQUIV_DIR)/passed

# Constraints against the stitched netlist, mode by mode
$(FLOW_DIR)/constraints.hash: $(FLOW_DIR)/7_scan_stitch.odb $(FUNCTION_SDC) $(SHIFT_SDC) flow/check_constraints.tcl $(FLOW_COMMON) FORCE
	$(hash_inputs)

$(FLOW_DIR)/constraints.passed: $(FLOW_DIR)/constraints.hash
	CHECK_SDC=$(FUNCTION_SDC) $(call run_layout,flow/check_constraints.tcl,$(FLOW_DIR)/check_constraints_func.log)
	CHECK_SDC=$(SHIFT_SDC) $(call run_layout,flow/check_constraints.tcl,$(FLOW_DIR)/check_constraints_shift.log)
	touch $@

ci-flow: $(FLOW_DIR)/constraints.passed $(EQUIV_DIR)/passed check-floorplan
	@echo "placed DEF for the early sign-off: $(PLACED_DEF)"

early: ci-flow
	signoff run signoff/$(DESIGN).toml --early $(PLACED_DEF)

# Floorplan and scan targets on a placed DEF, by default the one that CI places
CHECK_DEF ?= $(PLACED_DEF)
check-floorplan: $(CHECK_DEF)
	CHECK_DEF=$(CHECK_DEF) openroad -exit -no_init scripts/check_floorplan.tcl 2>&1 | tee $(FLOW_DIR)/check_floorplan.log

clean-flow:
	rm -rf $(SYNTH_DIR) $(FLOW_DIR)
