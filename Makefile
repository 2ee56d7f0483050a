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

# Kit views, fast corner
# The SRAMs have no view at -40 C, so their -55 C view stands in at the fast corner.
export KIT_FAST_LIBS := $(KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
    $(foreach sram,$(SRAMS),$(KIT)/sg13g2_sram/lib/$(sram)_fast_1p32V_m55C.lib)

# Kit layout views for the GDS
KIT_CELL_GDS := $(KIT)/sg13g2_stdcell/gds/sg13g2_stdcell.gds
KIT_SRAM_GDS := $(foreach sram,$(SRAMS),$(KIT)/sg13g2_sram/gds/$(sram).gds)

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

FLOW_COMMON := flow/settings.tcl flow/common.tcl tools/layout_hooks.tcl
STAGES := 1_floorplan 2_macros 3_pins 4_scan_swap 5_grid 6_global_place 7_scan_stitch 8_place \
    9_clock_tree 10_global_route 11_detail_route 12_finish
PLACED_DEF := $(FLOW_DIR)/8_place.def

.PHONY: all synth floorplan place clock-tree route gds picture views signoff ci-flow early check-floorplan equivalence clean-flow FORCE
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
$(foreach index,2 3 4 5 6 7 8 9 10 11 12,$(eval $(call stage_rule,$(word $(index),0 $(STAGES)),$(word $(index),$(STAGES)))))

$(FLOW_DIR)/%.odb: $(FLOW_DIR)/%.hash
	$(call run_layout,flow/$*.tcl,$(FLOW_DIR)/$*.log)

$(FLOW_DIR)/%.def: $(FLOW_DIR)/%.odb
	@test -f $@

floorplan: $(FLOW_DIR)/5_grid.odb
place: $(FLOW_DIR)/8_place.odb
clock-tree: $(FLOW_DIR)/9_clock_tree.odb
route: $(FLOW_DIR)/12_finish.odb

# GDS from the final DEF, with the kit's cell and SRAM layouts merged in
ROUTED_DEF := $(FLOW_DIR)/12_finish.def
FINAL_GDS := $(FLOW_DIR)/$(DESIGN).gds
KIT_LAYER_TECH := $(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.lyt

$(FINAL_GDS): $(ROUTED_DEF) flow/stream_gds.py
	klayout -zz -r flow/stream_gds.py -rd def_file=$(ROUTED_DEF) -rd gds_file=$@ -rd top=$(DESIGN) \
	    -rd tech_file=$(KIT_LAYER_TECH) -rd lef_files="$(KIT_TECH_LEF) $(KIT_CELL_LEF) $(KIT_SRAM_LEFS)" \
	    -rd gds_files="$(KIT_CELL_GDS) $(KIT_SRAM_GDS)" 2>&1 | tee $(FLOW_DIR)/stream_gds.log

gds: $(FINAL_GDS)

# Layout picture for the run records, a generated file that is committed with this rule
runs/layout.png: $(FINAL_GDS) flow/layout_image.py
	klayout -zz -r flow/layout_image.py -rd gds_file=$(FINAL_GDS) -rd image_file=$@ -rd width=900 \
	    -rd layer_file=$(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.lyp

picture: runs/layout.png

# Hand-off views
# The timing views read a copy of the constraints without set_driving_cell, because a driving cell
# at the clock port would be counted into every arc of the view.
VIEWS_DIR := build/views
VIEW_SDC := $(VIEWS_DIR)/$(DESIGN)_views.sdc
VIEWS := $(VIEWS_DIR)/$(DESIGN).gds $(VIEWS_DIR)/$(DESIGN).lef $(VIEWS_DIR)/$(DESIGN)_slow.lib $(VIEWS_DIR)/$(DESIGN)_fast.lib

$(VIEW_SDC): $(FUNCTION_SDC)
	@mkdir -p $(@D)
	sed '/^set_driving_cell/d' $< > $@

$(VIEWS_DIR)/$(DESIGN).gds: $(FINAL_GDS)
	@mkdir -p $(@D)
	cp $< $@

$(VIEWS_DIR)/$(DESIGN).lef: $(FLOW_DIR)/12_finish.odb $(VIEW_SDC) flow/write_views.tcl $(FLOW_COMMON)
	VIEWS_DIR=$(VIEWS_DIR) VIEW_SDC=$(VIEW_SDC) $(call run_layout,flow/write_views.tcl,$(VIEWS_DIR)/write_views.log)

$(VIEWS_DIR)/$(DESIGN)_%.lib: $(VIEWS_DIR)/$(DESIGN).lef flow/write_timing_view.tcl
	VIEWS_DIR=$(VIEWS_DIR) VIEW_SDC=$(VIEW_SDC) VIEW_CORNER=$* $(call run_layout,flow/write_timing_view.tcl,$(VIEWS_DIR)/write_timing_view_$*.log)

views: $(VIEWS)

# Whole sign-off from a clean build, then the project's own checks
# Every part runs even when an earlier one fails, and the target fails if any did.
SIGNOFF_DIR ?= build/signoff-full
SIGNOFF_CORES ?= 6
# --record writes the run's figures to runs/signoff.csv
SIGNOFF_FLAGS ?=

signoff:
	$(MAKE) clean-flow
	$(MAKE) gds
	status=0; \
	signoff run signoff/$(DESIGN).toml -D flow_dir=$(FLOW_DIR) -D synth_dir=$(SYNTH_DIR) \
	    --out $(SIGNOFF_DIR) -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) ci-flow || status=1; \
	$(MAKE) own-checks || status=1; \
	$(MAKE) xcheck || status=1; \
	exit $$status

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

# Four-state check after reset
.PHONY: xcheck ci ci-function
# XCHECK_PLUSARGS=+skip_cfg_reset is the bad input on which the check must fail
XCHECK_PLUSARGS ?=
xcheck:
	tools/xcheck.sh rtl/files.f $(XCHECK_PLUSARGS)

# Testbench, coverage and mutants on the RTL
ci-function:
	signoff run signoff/$(DESIGN).toml --only lock,design,bench,coverage,mutants -j $(THREADS) --out build/signoff-function

# Continuous integration, as the README's test command
ci: ci-function xcheck early

# Own checks on the final layout
# A check judges the file that it is given and builds nothing, so that a faulty copy never starts the
# flow. own-checks first brings the final views up to date. To judge another file, for example:
# make check-scan SCAN_NETLIST=build/flow/7_scan_stitch.v
CHECK_THREADS ?= 4
CHECKS_DIR ?= build/checks
FINAL_NETLIST := $(FLOW_DIR)/12_finish.v
SCAN_NETLIST ?= $(if $(wildcard $(FINAL_NETLIST)),$(FINAL_NETLIST),$(FLOW_DIR)/7_scan_stitch.v)
SETPOINT_LAYOUT ?= $(ROUTED_DEF)
TOP_METAL_GDS ?= $(FINAL_GDS)
TOP_METAL_DEF ?= $(ROUTED_DEF)
UTILIZATION_DEF ?= $(ROUTED_DEF)
UTILIZATION_NETLIST ?= $(NETLIST)
KIT_LAYER_MAP := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.map
OWN_CHECKS := check-scan check-setpoint check-top-metal check-utilization
FAULTS_DIR := $(CHECKS_DIR)/faults

include tools/checks.mk

.PHONY: own-checks own-checks-faults $(OWN_CHECKS)

# Scan shift through every chain, with the lengths traced in the netlist, then capture patterns
# compared with a functional copy of the same netlist
CAPTURE_SEED ?= 1
CAPTURE_PATTERNS ?= 32
check-scan:
	@mkdir -p $(CHECKS_DIR)/scan
	CHECK_NETLIST=$(SCAN_NETLIST) CHAIN_ARGUMENTS=$(CHECKS_DIR)/scan/chains.args CHAIN_FLOPS=$(CHECKS_DIR)/scan/scan_flops.svh \
	    openroad -exit -no_init -threads $(CHECK_THREADS) scripts/trace_scan_chains.tcl 2>&1 | tee $(CHECKS_DIR)/scan/trace.log
	$(call run_scan_shift,$(SCAN_NETLIST),$(CHECKS_DIR)/scan/chains.args,$(CHECKS_DIR)/scan/shift.log)
	$(call run_scan_capture,$(SCAN_NETLIST),$(CHECKS_DIR)/scan,+capture_seed=$(CAPTURE_SEED) +capture_patterns=$(CAPTURE_PATTERNS),$(CHECKS_DIR)/scan/capture.log)
	@grep -q '^SCAN SHIFT PASS' $(CHECKS_DIR)/scan/shift.log && grep -q '^SCAN CAPTURE PASS' $(CHECKS_DIR)/scan/capture.log

# Setpoint bus through exactly two stages
check-setpoint:
	@mkdir -p $(CHECKS_DIR)
	CHECK_LAYOUT=$(SETPOINT_LAYOUT) openroad -exit -no_init -threads $(CHECK_THREADS) scripts/check_setpoint.tcl 2>&1 \
	    | tee $(CHECKS_DIR)/setpoint.log

# Nothing on TopMetal2, and the supply pins on TopMetal1
check-top-metal:
	@mkdir -p $(CHECKS_DIR)
	klayout -zz -r scripts/check_top_metal.py -rd gds_file=$(TOP_METAL_GDS) -rd def_file=$(TOP_METAL_DEF) \
	    -rd layer_map=$(KIT_LAYER_MAP) 2>&1 | tee $(CHECKS_DIR)/top_metal.log

# Utilization and the floorplan targets on the final layout
check-utilization:
	@mkdir -p $(CHECKS_DIR)
	NETLIST=$(UTILIZATION_NETLIST) CHECK_DEF=$(UTILIZATION_DEF) \
	    openroad -exit -no_init -threads $(CHECK_THREADS) scripts/check_floorplan.tcl 2>&1 | tee $(CHECKS_DIR)/utilization.log

# Run every own check on the final views, and fail if any fails
own-checks: $(ROUTED_DEF) $(FINAL_GDS)
	@failed=""; \
	for check in $(OWN_CHECKS); do $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; done; \
	if [ -n "$$failed" ]; then echo "own checks FAIL:$$failed"; exit 1; fi; \
	echo "own checks PASS: $(OWN_CHECKS)"

# Plant faults in copies of the final views, and see every own check fail on them
own-checks-faults: $(ROUTED_DEF) $(FINAL_GDS)
	klayout -zz -r tests/plant_check_faults.py -rd netlist=$(FINAL_NETLIST) -rd def_file=$(ROUTED_DEF) \
	    -rd gds_file=$(FINAL_GDS) -rd layer_map=$(KIT_LAYER_MAP) -rd out_dir=$(FAULTS_DIR)
	tests/run_check_faults.sh $(FAULTS_DIR) $(FINAL_NETLIST)
