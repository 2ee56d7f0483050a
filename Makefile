# Gladewater-SEA build

SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:

DESIGN := sea
export THREADS ?= 8
export PDK_ROOT ?= /opt/pdk
export FLOW_HOME ?= /opt/orfs/flow

# Core clock period that the flow closes at: the 150 MHz grade's 6.667 ns. The constraints take it
# from SEA_CLK_PERIOD_NS and fall back on the requirements' 7.52 ns without it.
export SEA_CLK_PERIOD_NS ?= 6.667

# Outline of the layout: west_east, the requirements' block in its frozen outline, recovered, the same
# block 20% smaller since release 3.1 (Gladewater-SEA specification, Release 3.1: area recovery), or
# north_south, the derivative of release 3.0 for the second chip (Gladewater-SEA specification,
# Release 3.0: the north-south derivative)
export SEA_OUTLINE ?= west_east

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

# Kit files whose digests a release manifest records
KIT_FILES = $(KIT_TECH_LEF) $(KIT_CELL_LEF) $(KIT_SRAM_LEFS) $(KIT_SLOW_LIBS) $(KIT_FAST_LIBS) $(KIT_CELL_GDS) $(KIT_SRAM_GDS) \
    $(KIT_LAYER_TECH) $(KIT_LAYER_MAP) $(FLOW_HOME)/platforms/ihp-sg13g2/IHP_rcx_patterns.rules

# Sources
RTL_FILES ?= $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))' 2>/dev/null \
    || ls rtl/*.sv)
FUNCTION_SDC := constraints/sea_func.sdc
SHIFT_SDC := constraints/sea_shift.sdc

# A copy of this checkout's RTL and bench, described at both clocks, for runs of the grade's
# configuration on a build of this checkout; rules further down write it
CI_SOURCE := build/ci-source

SYNTH_DIR ?= build/synth
export FLOW_DIR ?= build/flow
EQUIV_DIR := $(FLOW_DIR)/equivalence
EQUIV_BUDGET_S ?= 1800
export NETLIST := $(SYNTH_DIR)/$(DESIGN).v

include tools/tools.mk

# Run-time copies of the SRAM views for the layout flow
# Their pins' slew limits are divided by 1.12, the capacitance scale of the sign-off's slow corner
# over the extraction that the flow repairs with, so that repair keeps the margin that it needs.
FLOW_LIB_DIR := $(FLOW_DIR)/lib
SIGNOFF_SLOW_RC_SCALE := 1.12
FLOW_SRAM_SLOW_LIBS := $(foreach sram,$(SRAMS),$(FLOW_LIB_DIR)/$(sram)_slow_1p08V_125C.lib)
export FLOW_SLOW_LIBS := $(firstword $(KIT_SLOW_LIBS)) $(FLOW_SRAM_SLOW_LIBS)

$(FLOW_LIB_DIR)/%_slow_1p08V_125C.lib: $(KIT)/sg13g2_sram/lib/%_slow_1p08V_125C.lib scripts/tighten_sram_slew.py
	python3 scripts/tighten_sram_slew.py $< $@ $(SIGNOFF_SLOW_RC_SCALE)

FLOW_COMMON := flow/settings.tcl flow/common.tcl tools/layout_hooks.tcl
STAGES := 1_floorplan 2_macros 3_pins 4_scan_swap 5_grid 6_global_place 7_scan_stitch 8_place \
    9_clock_tree 10_global_route 11_detail_route 12_finish
PLACED_DEF := $(FLOW_DIR)/8_place.def

.PHONY: all synth floorplan place clock-tree route gds picture congestion-picture placement-picture views signoff ci-flow early check-floorplan equivalence clean-flow FORCE
all: place

# Rewrite a stamp only when the content of its inputs changes, so that dates alone redo nothing
define hash_inputs
	@mkdir -p $(@D)
	@cat $(filter-out FORCE,$^) | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "inputs of $(@F) changed"; fi
endef

# The core period as a file, rewritten only when it changes, so that a stage whose constraints read
# it is redone when the period alone moves
%/period.txt: FORCE
	@mkdir -p $(@D)
	@echo "SEA_CLK_PERIOD_NS=$(SEA_CLK_PERIOD_NS)" > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# The outline as a file, rewritten only when it changes, so that the floorplan is redone when the
# outline alone moves
%/outline.txt: FORCE
	@mkdir -p $(@D)
	@echo "SEA_OUTLINE=$(SEA_OUTLINE)$(if $(SEA_RECOVERED_STEPS), SEA_RECOVERED_STEPS=$(SEA_RECOVERED_STEPS))" > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

# Synthesis
$(SYNTH_DIR)/inputs.hash: $(RTL_FILES) $(FUNCTION_SDC) $(SYNTH_DIR)/period.txt tools/synth.tcl $(KIT_TECH_LEF) FORCE
	$(hash_inputs)

$(NETLIST): $(SYNTH_DIR)/inputs.hash
	@mkdir -p $(SYNTH_DIR)
	$(call run_synthesis,$(SYNTH_DIR),$(FUNCTION_SDC),$(RTL_FILES),$(SYNTH_DIR)/synth.log)

synth: $(NETLIST)

# Layout stages, each from the database of the one before
$(FLOW_DIR)/1_floorplan.hash: $(NETLIST) $(FUNCTION_SDC) $(FLOW_DIR)/period.txt $(FLOW_DIR)/outline.txt flow/1_floorplan.tcl $(FLOW_COMMON) $(KIT_TECH_LEF) $(FLOW_SRAM_SLOW_LIBS) FORCE
	$(hash_inputs)

define stage_rule
$(FLOW_DIR)/$(2).hash: $(FLOW_DIR)/$(1).odb $(FUNCTION_SDC) $(FLOW_DIR)/period.txt flow/$(2).tcl $(FLOW_COMMON) FORCE
	$$(hash_inputs)
endef
$(foreach index,2 3 4 5 6 7 8 9 10 11 12,$(eval $(call stage_rule,$(word $(index),0 $(STAGES)),$(word $(index),$(STAGES)))))

$(FLOW_DIR)/6_global_place.hash: flow/spare_cells.tcl

$(FLOW_DIR)/%.odb: $(FLOW_DIR)/%.hash
	$(call run_layout,flow/$*.tcl,$(FLOW_DIR)/$*.log)

$(FLOW_DIR)/%.def: $(FLOW_DIR)/%.odb
	@test -f $@

floorplan: $(FLOW_DIR)/5_grid.odb
place: $(FLOW_DIR)/8_place.odb
clock-tree: $(FLOW_DIR)/9_clock_tree.odb
route: $(FLOW_DIR)/12_finish.odb

# GDS from the final DEF, with the kit's cell and SRAM layouts merged in
# The final database, DEF, GDS and netlist can be another layout's, for example a metal-only change's.
FINAL_DB ?= $(FLOW_DIR)/12_finish.odb
ROUTED_DEF ?= $(FLOW_DIR)/12_finish.def
FINAL_GDS ?= $(FLOW_DIR)/$(DESIGN).gds
KIT_LAYER_TECH := $(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.lyt

$(FINAL_GDS): $(ROUTED_DEF) flow/stream_gds.py
	klayout -zz -r flow/stream_gds.py -rd def_file=$(ROUTED_DEF) -rd gds_file=$@ -rd top=$(DESIGN) \
	    -rd tech_file=$(KIT_LAYER_TECH) -rd lef_files="$(KIT_TECH_LEF) $(KIT_CELL_LEF) $(KIT_SRAM_LEFS)" \
	    -rd gds_files="$(KIT_CELL_GDS) $(KIT_SRAM_GDS)" 2>&1 | tee $(@D)/stream_gds.log

gds: $(FINAL_GDS)

# Layout picture for the run records, a generated file that is committed with this rule
runs/layout.png: $(FINAL_GDS) flow/layout_image.py
	klayout -zz -r flow/layout_image.py -rd gds_file=$(FINAL_GDS) -rd image_file=$@ -rd width=900 \
	    -rd layer_file=$(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.lyp

picture: runs/layout.png

# Global-route usage picture for the run records, a generated file that is committed with this rule
# CONGESTION_PICTURE names another picture, for example that of a trial of the derivative, and
# CONGESTION_DB another database, for example the one that a global route over capacity leaves
# (10_global_route_overflow.odb).
CONGESTION_PICTURE ?= runs/congestion.png
CONGESTION_DB ?= $(FLOW_DIR)/10_global_route.odb
$(CONGESTION_PICTURE): $(CONGESTION_DB) flow/congestion_map.tcl flow/congestion_image.py
	CONGESTION_DB=$< CONGESTION_CSV=$(FLOW_DIR)/reports/10_congestion_map.csv \
	    $(call run_layout,flow/congestion_map.tcl,$(FLOW_DIR)/congestion_map.log)
	python3 flow/congestion_image.py $(FLOW_DIR)/reports/10_congestion_map.csv $@

congestion-picture: $(CONGESTION_PICTURE)

# Picture of the placed layout of a trial, streamed from its placement DEF, a generated file that is
# committed with this rule
PLACEMENT_PICTURE ?= runs/placement.png
placement-picture: $(FLOW_DIR)/8_place.def flow/stream_gds.py flow/layout_image.py
	klayout -zz -r flow/stream_gds.py -rd def_file=$(FLOW_DIR)/8_place.def -rd gds_file=$(FLOW_DIR)/8_place.gds \
	    -rd top=$(DESIGN) -rd tech_file=$(KIT_LAYER_TECH) -rd lef_files="$(KIT_TECH_LEF) $(KIT_CELL_LEF) $(KIT_SRAM_LEFS)" \
	    -rd gds_files="$(KIT_CELL_GDS) $(KIT_SRAM_GDS)" > $(FLOW_DIR)/8_place_gds.log 2>&1
	klayout -zz -r flow/layout_image.py -rd gds_file=$(FLOW_DIR)/8_place.gds -rd image_file=$(PLACEMENT_PICTURE) -rd width=600 \
	    -rd layer_file=$(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.lyp

# Hand-off views
VIEWS_DIR ?= build/views
VIEW_WORK := $(VIEWS_DIR)/work
VIEW_CORNERS := slow fast
VIEW_MODES := func shift
VIEW_SDC_func := $(FUNCTION_SDC)
VIEW_SDC_shift := $(SHIFT_SDC)
VIEWS := $(VIEWS_DIR)/$(DESIGN).gds $(VIEWS_DIR)/$(DESIGN).lef $(VIEWS_DIR)/$(DESIGN).v
VIEWS += $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/$(DESIGN)_$(corner).spef)
# Hand-off constraints for each mode at each clock: DESIGN_MODE.sdc at the requirements' 7.52 ns and
# DESIGN_150_MODE.sdc at the 150 MHz grade's 6.667 ns
VIEW_GRADES := 133 150
VIEW_PERIOD_133 := 7.52
VIEW_PERIOD_150 := 6.667
VIEW_GRADE_NAME_133 :=
VIEW_GRADE_NAME_150 := 150_
VIEWS += $(foreach grade,$(VIEW_GRADES),$(foreach mode,$(VIEW_MODES),$(VIEWS_DIR)/$(DESIGN)_$(VIEW_GRADE_NAME_$(grade))$(mode).sdc))
VIEWS += $(foreach corner,$(VIEW_CORNERS),$(foreach mode,$(VIEW_MODES),$(VIEWS_DIR)/$(DESIGN)_$(corner)_$(mode).lib))
VIEWS += $(VIEWS_DIR)/$(DESIGN)_setpoint_pins.csv $(VIEWS_DIR)/$(DESIGN)_scan_chains.csv

# Cell Liberty of the timing views
# These are the kit's flow copies, which the sign-off times with. The copies in libs.ref give the
# pins capacitance ranges, which made input paths up to 0.13 ns slower at the slow corner.
PLATFORM_LIB := $(FLOW_HOME)/platforms/ihp-sg13g2/lib
export VIEW_SLOW_LIBS := $(PLATFORM_LIB)/sg13g2_stdcell_slow_1p08V_125C.lib $(filter-out %/sg13g2_stdcell_slow_1p08V_125C.lib,$(KIT_SLOW_LIBS))
export VIEW_FAST_LIBS := $(PLATFORM_LIB)/sg13g2_stdcell_fast_1p32V_m40C.lib $(filter-out %/sg13g2_stdcell_fast_1p32V_m40C.lib,$(KIT_FAST_LIBS))

# Capacitance scale of each corner's parasitics, as the sign-off's maximum and minimum RC
export VIEW_RC_SCALES := slow 1.12 fast 0.88

# Drop the writer's stamp, so that a rebuild gives the same file
strip_stamp = sed -i '/generated-by:/d' $(1)

$(VIEWS_DIR)/$(DESIGN).gds: $(FINAL_GDS)
	@mkdir -p $(@D)
	cp $< $@

$(VIEWS_DIR)/$(DESIGN).lef $(VIEWS_DIR)/$(DESIGN).v &: $(FINAL_DB) flow/write_views.tcl $(FLOW_COMMON)
	@mkdir -p $(VIEW_WORK)
	VIEWS_DIR=$(VIEWS_DIR) FINAL_DB=$(FINAL_DB) $(call run_layout,flow/write_views.tcl,$(VIEW_WORK)/write_views.log)
	$(call strip_stamp,$(VIEWS_DIR)/$(DESIGN).lef)

# Parasitics of both corners from one extraction, with the sign-off's extractor
$(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/$(DESIGN)_$(corner).spef) &: $(ROUTED_DEF) flow/write_parasitics.tcl
	@mkdir -p $(VIEW_WORK)
	VIEWS_DIR=$(VIEWS_DIR) ROUTED_DEF=$(ROUTED_DEF) openroad -no_splash -no_init -threads $(THREADS) -exit flow/write_parasitics.tcl 2>&1 \
	    | tee $(VIEW_WORK)/write_parasitics.log

# Hand-off constraints and the constraints of the timing views, for each mode
# The timing views read a copy without set_driving_cell, because a driving cell at the clock port
# would be counted into every arc of the view.
# The timing views read the grade's constraints, since the core period enters none of their arcs.
# The hand-off constraints of a metal-only change keep the reference registers of the release that
# it changes: VIEW_REFERENCE_DIR names that release's views (for example views/release_2.1), and
# each file keeps the registers of the same mode and grade there. Without it the registers nearest
# the mean clock arrival of the layout are taken.
VIEW_REFERENCE_DIR ?=
view_reference_sdc = $(if $(VIEW_REFERENCE_DIR),$(VIEW_REFERENCE_DIR)/$(DESIGN)_$(VIEW_GRADE_NAME_$(2))$(1).sdc)
define view_handoff_rule
$(VIEWS_DIR)/$(DESIGN)_$(VIEW_GRADE_NAME_$(2))$(1).sdc: $(VIEW_SDC_$(1)) $(FINAL_DB) $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/$(DESIGN)_$(corner).spef) flow/write_view_sdc.tcl $(FLOW_COMMON) $(call view_reference_sdc,$(1),$(2))
	VIEWS_DIR=$(VIEWS_DIR) FINAL_DB=$(FINAL_DB) VIEW_MODE=$(1) VIEW_MODE_SDC=$(VIEW_SDC_$(1)) VIEW_SDC_OUT=$$@ \
	    SEA_CLK_PERIOD_NS=$(VIEW_PERIOD_$(2)) VIEW_REFERENCE_SDC=$(call view_reference_sdc,$(1),$(2)) \
	    $$(call run_layout,flow/write_view_sdc.tcl,$(VIEW_WORK)/write_view_sdc_$(2)_$(1).log)
endef
$(foreach grade,$(VIEW_GRADES),$(foreach mode,$(VIEW_MODES),$(eval $(call view_handoff_rule,$(mode),$(grade)))))

define view_mode_rule
$(VIEW_WORK)/$(DESIGN)_$(1)_model.sdc: $(VIEW_SDC_$(1))
	@mkdir -p $$(@D)
	sed '/^set_driving_cell/d' $$< > $$@
endef
$(foreach mode,$(VIEW_MODES),$(eval $(call view_mode_rule,$(mode))))

# Timing view of each corner and mode, each in a session with only that corner loaded
define view_timing_rule
$(VIEWS_DIR)/$(DESIGN)_$(1)_$(2).lib: $(FINAL_DB) $(VIEWS_DIR)/$(DESIGN)_$(1).spef $(VIEW_WORK)/$(DESIGN)_$(2)_model.sdc flow/write_timing_view.tcl $(FLOW_COMMON)
	VIEWS_DIR=$(VIEWS_DIR) FINAL_DB=$(FINAL_DB) VIEW_CORNER=$(1) VIEW_MODE=$(2) VIEW_SDC=$(VIEW_WORK)/$(DESIGN)_$(2)_model.sdc \
	    $$(call run_layout,flow/write_timing_view.tcl,$(VIEW_WORK)/write_timing_view_$(1)_$(2).log)
	$$(call strip_stamp,$$@)
endef
$(foreach corner,$(VIEW_CORNERS),$(foreach mode,$(VIEW_MODES),$(eval $(call view_timing_rule,$(corner),$(mode)))))

views: $(VIEWS)

# Metal-only change on the final database
# ECO_CASE names a change list tests/cases/eco_CASE.txt, whose line "# parameters: NAME=VALUE"
# gives the RTL parameters of the change. ECO_MODE=all_layers lets a list add or move cells.
ECO_CASE ?= revision_0301
ECO_MODE ?= metal
# REVISION of the routed database that the change tests start from
ECO_BASE_REVISION ?= 0300
ECO_ROOT ?= build/eco
ECO_DIR = $(ECO_ROOT)/$(ECO_CASE)_$(ECO_MODE)
ECO_CHANGES = tests/cases/eco_$(ECO_CASE).txt
ECO_PARAMETERS = $(shell sed -n 's/^# parameters: *//p' $(ECO_CHANGES))
# The register match of a change that takes spare flip-flops stands beside its change list, as
# NAME_registers.txt for NAME.txt
ECO_REGISTERS ?= $(wildcard $(basename $(ECO_CHANGES))_registers.txt)
ECO_SIGNOFF_CHECKS ?= timing,routing,antenna

.PHONY: eco eco-base-layers eco-equivalence eco-timing eco-checks eco-tests eco-tests-room antenna-ratios
eco: $(FLOW_DIR)/12_finish.odb
	@test -f $(ECO_CHANGES) || { echo "ECO FAIL: no change list $(ECO_CHANGES)"; exit 1; }
	rm -rf $(ECO_DIR) && mkdir -p $(ECO_DIR)
	ECO_CHANGES=$(ECO_CHANGES) ECO_DIR=$(ECO_DIR) ECO_MODE=$(ECO_MODE) \
	    $(call run_layout,flow/13_eco.tcl,$(ECO_DIR)/13_eco.log)
	klayout -zz -r flow/stream_gds.py -rd def_file=$(ECO_DIR)/13_eco.def -rd gds_file=$(ECO_DIR)/$(DESIGN).gds \
	    -rd top=$(DESIGN) -rd tech_file=$(KIT_LAYER_TECH) -rd lef_files="$(KIT_TECH_LEF) $(KIT_CELL_LEF) $(KIT_SRAM_LEFS)" \
	    -rd gds_files="$(KIT_CELL_GDS) $(KIT_SRAM_GDS)" 2>&1 | tee $(ECO_DIR)/stream_gds.log

# Every layer below Metal1 of the changed GDS against the release's
eco-base-layers: $(FINAL_GDS)
	klayout -zz -r scripts/compare_base_layers.py -rd base_gds=$(FINAL_GDS) -rd changed_gds=$(ECO_DIR)/$(DESIGN).gds \
	    -rd tech_lef=$(KIT_TECH_LEF) -rd layer_map=$(KIT_LAYER_MAP) -rd report=$(ECO_DIR)/base_layers.rpt 2>&1 \
	    | tee $(ECO_DIR)/base_layers.log

# The changed netlist against the RTL with the parameters of the change
# Each register of the register match and the spare flip-flop that holds it drive a port of their
# own in the copies that the check reads, so that the check fails on a wrong match.
eco-equivalence:
	rm -rf $(ECO_DIR)/equivalence && mkdir -p $(ECO_DIR)/equivalence/in
	cp -r $(SYNTH_DIR)/stages $(ECO_DIR)/equivalence/in/stages
	$(call run_reference,$(ECO_DIR)/equivalence/in/ref.v,$(RTL_FILES),$(ECO_DIR)/equivalence/reference.log,$(ECO_PARAMETERS))
	$(call strip_scan_outputs,$(ECO_DIR)/13_eco.v,$(ECO_DIR)/equivalence/in/net.v)
	python3 scripts/expose_register_match.py $(ECO_CHANGES) $(ECO_DIR)/equivalence/in/ref.v $(ECO_DIR)/equivalence/in/net.v \
	    $(if $(ECO_REGISTERS),--match $(ECO_REGISTERS)) 2>&1 | tee $(ECO_DIR)/equivalence/register_match.log
	$(call run_equivalence,$(ECO_DIR)/equivalence,$(ECO_DIR)/equivalence/run.log)

# Timing in both modes and corners, and the router's rules, on the changed layout
# The layout is judged at the 150 MHz grade's constraints of ECO_SIGNOFF_CONFIG, with the description
# of ECO_SOURCE_DIR. A whole build passes the configuration of its own outline.
ECO_SOURCE_DIR ?= $(CI_SOURCE)
ECO_SIGNOFF_CONFIG ?= signoff/$(DESIGN)_150.toml

eco-timing: $(ECO_SOURCE_DIR)/design_150.json
	signoff run $(ECO_SIGNOFF_CONFIG) --only $(ECO_SIGNOFF_CHECKS) -D flow_dir=$(ECO_DIR) -D layout=13_eco \
	    -D source_dir=$(ECO_SOURCE_DIR) -D synth_dir=$(SYNTH_DIR) \
	    --out $(ECO_DIR)/signoff -j $(SIGNOFF_CORES) 2>&1 | tee $(ECO_DIR)/signoff.log
	@grep -q '^SIGNOFF PARTIAL' $(ECO_DIR)/signoff.log && ! grep -q '^ *FAIL ' $(ECO_DIR)/signoff.log

# All three checks of one change, each run even when another fails, with the makefile of this call
eco-checks:
	@failed=""; \
	for check in eco-base-layers eco-equivalence eco-timing; do \
	    $(MAKE) -f $(firstword $(MAKEFILE_LIST)) --no-print-directory $$check || failed="$$failed $$check"; \
	done; \
	if [ -n "$$failed" ]; then echo "ECO CHECKS FAIL ($(ECO_CASE), $(ECO_MODE)):$$failed"; exit 1; fi; \
	echo "ECO CHECKS PASS ($(ECO_CASE), $(ECO_MODE))"

# The change lists of tests/cases, each with the outcome it must have
# The cases run with the makefile that calls them.
# The room check comes first among the prerequisites, so that it runs before the flow that they build
eco-tests: eco-tests-room $(FLOW_DIR)/12_finish.odb $(FINAL_GDS)
	ECO_MAKEFILE=$(firstword $(MAKEFILE_LIST)) tests/run_eco_cases.sh $(ECO_ROOT) $(ECO_BASE_REVISION)

eco-tests-room:
	$(call check_room,$(ECO_ROOT),$(ROOM_ECO_TESTS_GIB),make eco-tests)

# Antenna ratios of the nets that a change list creates or connects, on a changed database
# The ECO stage writes the same table of every net that it routes again. This target reads a
# database that the stage wrote before it measured them.
ANTENNA_DB ?= $(ECO_DIR)/13_eco.odb
ANTENNA_OUT ?= $(ECO_DIR)/reports/antenna_ratios.rpt

antenna-ratios:
	@mkdir -p $(dir $(ANTENNA_OUT))
	ANTENNA_DB=$(ANTENNA_DB) ANTENNA_CHANGES=$(ECO_CHANGES) ANTENNA_OUT=$(ANTENNA_OUT) \
	    $(call run_layout,scripts/report_antenna_ratios.tcl,$(basename $(ANTENNA_OUT)).log)

# Setpoint bus pin order, as a view and as the table of the integration notes
# pin-order writes them from another DEF, for example: make pin-order PIN_ORDER_DEF=copy.def
# PIN_ORDER_CSV=copy.csv PIN_ORDER_RST=copy.rst
PIN_ORDER_DEF ?= $(ROUTED_DEF)
PIN_ORDER_CSV ?= $(VIEWS_DIR)/$(DESIGN)_setpoint_pins.csv
PIN_ORDER_RST ?= doc/setpoint_pins.rst

$(VIEWS_DIR)/$(DESIGN)_setpoint_pins.csv: $(ROUTED_DEF) scripts/write_pin_order.py
	python3 scripts/write_pin_order.py $(ROUTED_DEF) $@ $(PIN_ORDER_RST)

# Scan chain order, traced in the final netlist
$(VIEWS_DIR)/$(DESIGN)_scan_chains.csv: $(VIEWS_DIR)/$(DESIGN).v scripts/trace_scan_chains.tcl scripts/write_scan_chains.py
	@mkdir -p $(VIEW_WORK)
	CHECK_NETLIST=$< CHAIN_ARGUMENTS=$(VIEW_WORK)/chains.args CHAIN_FLOPS=$(VIEW_WORK)/scan_flops.svh \
	    openroad -exit -no_init -threads $(THREADS) scripts/trace_scan_chains.tcl > $(VIEW_WORK)/trace_scan_chains.log 2>&1
	python3 scripts/write_scan_chains.py $(VIEW_WORK)/scan_flops.svh $@

# Scan enable tree of the final layout: insertion delay and slew at the slow corner
# It fails on an edge over the limit. SCAN_ENABLE_SPEF can name the parasitics of the views.
export SCAN_ENABLE_MAX_SLEW_NS := 0.5
SCAN_ENABLE_DB ?= $(FINAL_DB)
SCAN_ENABLE_SPEF ?= $(FLOW_DIR)/12_finish.spef
SCAN_ENABLE_LOG ?= $(FLOW_DIR)/reports/scan_enable.log

.PHONY: scan-enable-report
scan-enable-report:
	@mkdir -p $(dir $(SCAN_ENABLE_LOG))
	SCAN_ENABLE_DB=$(SCAN_ENABLE_DB) SCAN_ENABLE_SPEF=$(SCAN_ENABLE_SPEF) \
	    $(call run_layout,scripts/report_scan_enable.tcl,$(SCAN_ENABLE_LOG))

# Worst slack of each path class at each corner and mode, one corner to a session
# CLASS_SPEF_DIR names a folder of parasitics in the sign-off's corner names (by default those that
# the last sign-off run of the grade extracted), and CLASS_PERIOD_NS the core period.
CLASS_DB ?= $(FINAL_DB)
CLASS_PERIOD_NS ?= $(SEA_CLK_PERIOD_NS)
CLASS_SPEF_DIR ?= build/signoff-150/parasitics
# CLASS_ESTIMATE=global_route times CLASS_DB, a globally routed trial, on the estimate of its routes
CLASS_ESTIMATE ?=
CLASS_DIR ?= $(FLOW_DIR)/reports/classes_$(CLASS_PERIOD_NS)
CLASS_SPEF_slow := slow_1p08V_125C.spef
CLASS_SPEF_fast := fast_1p32V_m40C.spef
CLASS_RUNS := $(foreach corner,$(VIEW_CORNERS),$(foreach mode,$(VIEW_MODES),class-$(corner)-$(mode)))

.PHONY: timing-classes
timing-classes:
	@mkdir -p $(CLASS_DIR)
	@$(MAKE) --no-print-directory -j 4 $(CLASS_RUNS) || { echo "CLASSES FAIL: a session failed, see $(CLASS_DIR)"; exit 1; }
	cat $(foreach run,$(CLASS_RUNS),$(CLASS_DIR)/$(run).txt) > $(CLASS_DIR)/classes.txt
	@echo "timing classes at $(CLASS_PERIOD_NS) ns in $(CLASS_DIR)/classes.txt"

class-%:
	CLASS_DB=$(CLASS_DB) CLASS_ESTIMATE=$(CLASS_ESTIMATE) CLASS_CORNER=$(word 1,$(subst -, ,$*)) CLASS_MODE=$(word 2,$(subst -, ,$*)) \
	    CLASS_SPEF=$(CLASS_SPEF_DIR)/$(CLASS_SPEF_$(word 1,$(subst -, ,$*))) CLASS_LIBS="$(VIEW_LIBS_$(word 1,$(subst -, ,$*)))" \
	    CLASS_SDC=$(VIEW_SDC_$(word 2,$(subst -, ,$*))) SEA_CLK_PERIOD_NS=$(CLASS_PERIOD_NS) THREADS=2 \
	    CLASS_OUT=$(CLASS_DIR)/class-$*.txt $(call run_layout,scripts/report_timing_classes.tcl,$(CLASS_DIR)/class-$*.log) > /dev/null
	@grep -q '^CLASSES DONE' $(CLASS_DIR)/class-$*.log || { tail -5 $(CLASS_DIR)/class-$*.log; exit 1; }

.PHONY: pin-order
pin-order:
	python3 scripts/write_pin_order.py $(PIN_ORDER_DEF) $(PIN_ORDER_CSV) $(PIN_ORDER_RST)

# Whole builds: this checkout's RTL laid out whole and signed off at both clocks
# make signoff lays the RTL out in the requirements' frozen outline (west to east) in build/sea, and
# make release-3.2 in the recovered outline in build/release-3.2. Each copies
# the RTL, the bench and the cases to WHOLE_DIR/source with two design descriptions, one at each
# clock, takes the copy to GDS at 6.667 ns, writes the views, runs both whole sign-off runs and
# their --release runs, and every own check. Every part runs even when an earlier one fails.
SIGNOFF_CORES ?= 6
# --record writes the runs' figures to runs/signoff.csv
RELEASE_FLAGS ?=
SRAM_TYP_LIB = $(KIT)/sg13g2_sram/lib/$(1)_typ_1p20V_25C.lib
# REVISION of the RTL, which the change tests start from
# Room that each long run needs in its build folder: its measured peak with a margin, in GiB
# (Gladewater-SEA specification, Disk room). Each run checks it before it starts and
# stops at once when the folder's file system has less free space.
ROOM_SIGNOFF_GIB ?= 8
ROOM_RELEASE_3_0_GIB ?= 8
ROOM_RELEASE_FROM_COMMIT_GIB ?= 12
ROOM_ECO_TESTS_GIB ?= 2
check_room = scripts/check_free_space.sh $(1) $(2) "$(3)"

RTL_REVISION := 0300

WHOLE_DIR ?= build/sea
WHOLE_CONFIG ?= $(DESIGN)
WHOLE_LABEL ?= this checkout
WHOLE_SOURCE = $(WHOLE_DIR)/source
WHOLE_SIGNOFF_150 = $(WHOLE_DIR)/signoff-150
WHOLE_SIGNOFF_133 = $(WHOLE_DIR)/signoff-133
WHOLE_CHECKS = $(WHOLE_DIR)/checks
WHOLE_VIEWS = $(WHOLE_DIR)/views
WHOLE_RTL_FILES = $(addprefix $(WHOLE_SOURCE)/,$(RTL_FILES))
# The build's flow, views and own checks
WHOLE_LAYOUT = SEA_OUTLINE=$(SEA_OUTLINE) FLOW_DIR=$(WHOLE_DIR)/flow SYNTH_DIR=$(WHOLE_DIR)/synth \
    RTL_FILES="$(WHOLE_RTL_FILES)" VIEWS_DIR=$(WHOLE_VIEWS) CHECKS_DIR=$(WHOLE_CHECKS) PIN_ORDER_RST=$(PIN_ORDER_RST) \
    INPUT_HOLD_TABLE=$(INPUT_HOLD_TABLE)
WHOLE_SIGNOFF_VARS = -D flow_dir=$(WHOLE_DIR)/flow -D layout=12_finish -D synth_dir=$(WHOLE_DIR)/synth \
    -D source_dir=$(WHOLE_SOURCE) -D views_dir=$(WHOLE_VIEWS)
WHOLE_RELEASE_VIEWS = $(subst $(VIEWS_DIR)/,$(WHOLE_VIEWS)/,$(VIEWS))
# The requirements' block keeps its generated pin table and input hold table in its build folder,
# since doc/ holds those of the released blocks.
SEA_BUILD := WHOLE_DIR=build/sea WHOLE_CONFIG=$(DESIGN) SEA_OUTLINE=west_east WHOLE_LABEL="this checkout" \
    PIN_ORDER_RST=build/sea/checks/setpoint_pins.rst INPUT_HOLD_TABLE=build/sea/checks/input_hold_table.rst

.PHONY: signoff whole-build whole-source whole-signoff whole-checks whole-faults whole-committed-views

signoff:
	rm -rf build/sea
	$(call check_room,build,$(ROOM_SIGNOFF_GIB),make signoff)
	$(MAKE) whole-build $(SEA_BUILD)

whole-build:
	$(MAKE) whole-source
	$(MAKE) gds $(WHOLE_LAYOUT)
	$(MAKE) views $(WHOLE_LAYOUT)
	status=0; \
	$(MAKE) whole-signoff || status=1; \
	$(MAKE) whole-checks || status=1; \
	exit $$status

# Copy the RTL, the bench and its cases, and describe the copy at each clock
whole-source:
	rm -rf $(WHOLE_SOURCE) && mkdir -p $(WHOLE_SOURCE)/tests
	cp -r rtl tb $(WHOLE_SOURCE)/
	cp -r tests/cases $(WHOLE_SOURCE)/tests/
	python3 scripts/write_change_design.py design.json $(WHOLE_SOURCE)
	python3 scripts/write_change_design.py design.json $(WHOLE_SOURCE) --clock clk=$(VIEW_PERIOD_150) --name design_150.json

# Both whole sign-off runs on the same build, side by side, then the release bars for both
whole-signoff:
	status=0; \
	signoff run signoff/$(WHOLE_CONFIG)_150.toml $(WHOLE_SIGNOFF_VARS) --out $(WHOLE_SIGNOFF_150) -j $(SIGNOFF_CORES) $(RELEASE_FLAGS) \
	    > $(WHOLE_DIR)/signoff-150.log 2>&1 & first=$$!; \
	signoff run signoff/$(WHOLE_CONFIG).toml $(WHOLE_SIGNOFF_VARS) --out $(WHOLE_SIGNOFF_133) -j $(SIGNOFF_CORES) $(RELEASE_FLAGS) \
	    > $(WHOLE_DIR)/signoff-133.log 2>&1 & second=$$!; \
	wait $$first || status=1; wait $$second || status=1; \
	tail -n 3 $(WHOLE_DIR)/signoff-150.log $(WHOLE_DIR)/signoff-133.log; \
	signoff run signoff/$(WHOLE_CONFIG)_150.toml $(WHOLE_SIGNOFF_VARS) --out $(WHOLE_SIGNOFF_150)-release -j $(SIGNOFF_CORES) --release \
	    > $(WHOLE_DIR)/signoff-150-release.log 2>&1 & first=$$!; \
	signoff run signoff/$(WHOLE_CONFIG).toml $(WHOLE_SIGNOFF_VARS) --out $(WHOLE_SIGNOFF_133)-release -j $(SIGNOFF_CORES) --release \
	    > $(WHOLE_DIR)/signoff-133-release.log 2>&1 & second=$$!; \
	wait $$first || status=1; wait $$second || status=1; \
	tail -n 3 $(WHOLE_DIR)/signoff-150-release.log $(WHOLE_DIR)/signoff-133-release.log; \
	exit $$status

# Own checks of the build, each run even when another fails
# The flow checks (constraints in both modes, equivalence of the stitched netlist with the RTL, the
# floorplan on the placed DEF), the own checks on the views, the four-state check and the formal
# runs of control mutants 100 and 106 on the copy, the scan enable report with the flow's and the
# views' parasitics, the metal-only change tests on the routed database (REVISION 0x0300), the path
# classes and the power breakdown at both clocks, the open time of the control registers' clock
# gates on the workload, and the input hold table from the views.
whole-checks:
	@mkdir -p $(WHOLE_CHECKS)
	@failed=""; \
	$(MAKE) --no-print-directory ci-flow $(WHOLE_LAYOUT) || failed="$$failed flow-checks"; \
	$(MAKE) --no-print-directory own-checks $(WHOLE_LAYOUT) || failed="$$failed own-checks"; \
	tools/xcheck.sh $(WHOLE_SOURCE)/files.f || failed="$$failed xcheck"; \
	tests/formal/run_mutant_proofs.sh $(WHOLE_SOURCE)/rtl $(WHOLE_CHECKS)/mutant_proofs 2>&1 | tee $(WHOLE_CHECKS)/mutant_proofs.log \
	    || failed="$$failed mutant-proofs"; \
	$(MAKE) --no-print-directory scan-enable-report $(WHOLE_LAYOUT) SCAN_ENABLE_LOG=$(WHOLE_CHECKS)/scan_enable.log \
	    || failed="$$failed scan-enable"; \
	$(MAKE) --no-print-directory scan-enable-report $(WHOLE_LAYOUT) SCAN_ENABLE_SPEF=$(WHOLE_VIEWS)/$(DESIGN)_slow.spef \
	    SCAN_ENABLE_LOG=$(WHOLE_CHECKS)/scan_enable_signoff_rc.log || failed="$$failed scan-enable-signoff-rc"; \
	$(MAKE) --no-print-directory eco-tests $(WHOLE_LAYOUT) ECO_ROOT=$(WHOLE_DIR)/eco ECO_BASE_REVISION=$(RTL_REVISION) \
	    ECO_SOURCE_DIR=$(WHOLE_SOURCE) ECO_SIGNOFF_CONFIG=signoff/$(WHOLE_CONFIG)_150.toml FINAL_GDS=$(WHOLE_DIR)/flow/$(DESIGN).gds \
	    || failed="$$failed eco-tests"; \
	for grade in 150 133; do \
	    $(MAKE) --no-print-directory timing-classes $(WHOLE_LAYOUT) CLASS_PERIOD_NS=$$( [ $$grade = 150 ] && echo $(VIEW_PERIOD_150) || echo $(VIEW_PERIOD_133)) \
	        CLASS_SPEF_DIR=$(WHOLE_SIGNOFF_150)/parasitics CLASS_DIR=$(WHOLE_CHECKS)/classes_$$grade || failed="$$failed classes-$$grade"; \
	    python3 scripts/power_breakdown.py $(WHOLE_DIR)/signoff-$$grade --label "$(WHOLE_LABEL) at $$grade MHz" \
	        --history-lib $(call SRAM_TYP_LIB,$(firstword $(SRAMS))) --profile-lib $(call SRAM_TYP_LIB,$(lastword $(SRAMS))) \
	        --csv $(WHOLE_CHECKS)/power_$$grade.csv 2>&1 | tee $(WHOLE_CHECKS)/power_$$grade.log || failed="$$failed power-$$grade"; \
	done; \
	python3 scripts/check_gate_duty.py $(WHOLE_SIGNOFF_150) 2>&1 | tee $(WHOLE_CHECKS)/gate_duty.log || failed="$$failed gate-duty"; \
	python3 scripts/input_hold_table.py --views $(WHOLE_VIEWS) $(INPUT_HOLD_TABLE) || failed="$$failed input-hold"; \
	if [ -n "$$failed" ]; then echo "WHOLE BUILD CHECKS FAIL ($(WHOLE_LABEL)):$$failed"; exit 1; fi; \
	echo "WHOLE BUILD CHECKS PASS ($(WHOLE_LABEL))"

# Plant faults in copies of the build's views, and see every own check fail on them
whole-faults:
	$(MAKE) own-checks-faults $(WHOLE_LAYOUT)

# Copy the small text views of the requirements' block into views/, to be committed
whole-committed-views:
	@mkdir -p views
	cp $(filter %.lef %.lib %.sdc %.csv,$(subst $(VIEWS_DIR)/,build/sea/views/,$(VIEWS))) views/

# Release 3.2: the requirements' block in the recovered outline, 20% smaller than the frozen one
# make release-3.2 builds it from a clean checkout and an empty build folder as a whole build of
# this checkout's RTL with SEA_OUTLINE=recovered, judged by signoff/sea_area_150.toml (6.667 ns)
# and signoff/sea_area.toml (7.52 ns), and writes a manifest of its views.
ROOM_RELEASE_3_2_GIB ?= 8
R32_DIR := build/release-3.2
R32_BUILD := WHOLE_DIR=$(R32_DIR) WHOLE_CONFIG=$(DESIGN)_area SEA_OUTLINE=recovered WHOLE_LABEL="release 3.2" \
    PIN_ORDER_RST=doc/setpoint_pins_3_2.rst INPUT_HOLD_TABLE=doc/input_hold_table_3_2.rst

.PHONY: release-3.2 release-3.2-build release-3.2-faults release-3.2-picture release-3.2-ir-map release-3.2-committed-views

release-3.2:
	@test -z "$$(git status --porcelain)" || { echo "RELEASE FAIL: the checkout has changes"; exit 1; }
	mkdir -p build && chmod -R u+w build/.
	find build/ -mindepth 1 -delete
	$(call check_room,build,$(ROOM_RELEASE_3_2_GIB),make release-3.2)
	status=0; \
	$(MAKE) whole-build $(R32_BUILD) || status=1; \
	python3 scripts/write_manifest.py $(R32_DIR)/signoff-150/report.json $(R32_DIR)/views/manifest.txt \
	    $(subst $(VIEWS_DIR)/,$(R32_DIR)/views/,$(VIEWS)) --kit $(KIT_FILES) || status=1; \
	if [ $$status -ne 0 ]; then echo "RELEASE FAIL"; exit 1; fi; \
	echo "RELEASE PASS: release 3.2 views and manifest in $(R32_DIR)/views"

# The recovered block's build without the clean checkout and the manifest
release-3.2-build:
	rm -rf $(R32_DIR)
	$(call check_room,build,$(ROOM_RELEASE_3_2_GIB),make release-3.2-build)
	$(MAKE) whole-build $(R32_BUILD)

release-3.2-faults:
	$(MAKE) whole-faults $(R32_BUILD)

# Layout picture of release 3.2, drawn from the GDS of its views with nothing built first
release-3.2-picture:
	klayout -zz -r flow/layout_image.py -rd gds_file=$(R32_DIR)/views/$(DESIGN).gds -rd image_file=runs/layout_3_2.png \
	    -rd width=900 -rd layer_file=$(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.lyp

# Maps of the static supply drop, drawn from the drop analysis of a sign-off run at 6.667 ns with
# nothing built first: release 3.2's whole block, and the north band of release 3.0 from its
# commit's build; the supply is the typical corner's 1.2 V, at which the analysis runs
IR_SUPPLY_V := 1.2
release-3.2-ir-map:
	python3 scripts/ir_map.py $(R32_DIR)/signoff-150/ir runs/ir_3_2.png --vdd $(IR_SUPPLY_V) --band whole --scale-max 0.5

# Copy the small text views of release 3.2 and its manifest into views/release_3.2, to be committed
release-3.2-committed-views:
	@mkdir -p views/release_3.2
	cp $(filter %.lef %.lib %.sdc %.csv,$(subst $(VIEWS_DIR)/,$(R32_DIR)/views/,$(VIEWS))) views/release_3.2/
	if [ -f $(R32_DIR)/views/manifest.txt ]; then cp $(R32_DIR)/views/manifest.txt views/manifest_3.2.txt; fi

# Release 3.1: release 3.0's RTL in the recovered outline, from its commit
# Release 3.2 lays a mended RTL out in the same outline, so release 3.1 is built like the older
# releases below, by the Makefile of its release commit in a clone, and held to the manifest of its
# release run.
RELEASE_3_1_COMMIT := 930f9cd74284308489e64d68d306fff69d507409

.PHONY: release-3.1

release-3.1:
	$(call release_from_commit,3.1,$(RELEASE_3_1_COMMIT),release-3.1,build/release-3.1/views)

# Release 3.0: the derivative for the second chip, in the north-south outline, from its commit
# One flow lays out every outline, so a later flow change for another outline could move the
# derivative's layout. Release 3.0 is therefore built like the older releases below, by the
# Makefile of its release commit in a clone, and held to the manifest of its release run.
RELEASE_3_0_COMMIT := 3cd03b3bcf437e84b3e049077fe42b5ea363330a
R30_DIR := build/release-3.0-commit/commit/build/release-3.0

.PHONY: release-3.0 release-3.0-picture release-3.0-ir-map

release-3.0:
	$(call release_from_commit,3.0,$(RELEASE_3_0_COMMIT),release-3.0,build/release-3.0/views)

release-3.0-picture:
	klayout -zz -r flow/layout_image.py -rd gds_file=$(R30_DIR)/views/$(DESIGN).gds -rd image_file=runs/layout_3_0.png \
	    -rd width=600 -rd layer_file=$(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.lyp

IR_MAP_SOURCE ?= $(R30_DIR)/signoff-150/ir
IR_MAP_PICTURE ?= runs/ir_north_3_0.png
release-3.0-ir-map:
	python3 scripts/ir_map.py $(IR_MAP_SOURCE) $(IR_MAP_PICTURE) --vdd $(IR_SUPPLY_V) --band north --depth 120 --span 240

# Released blocks of the requirements' outline, each from its own commit
# A release is built by the Makefile of its release commit in a clone of this repository at that
# commit, and its views are then held to the manifest that its release run wrote. Each release
# commit predates the figures that its run recorded, so the clone's run records its own (--record,
# into the clone's runs/signoff.csv), as the release run did; without them its record check finds
# no row. Each release is judged by its own limits and configurations there.
# Release 2.2 changed release 2.1's layout by metal alone; its run rebuilds release 2.1 from that
# commit first and holds it to its manifest.
# Release 2.1 lays out its commit's RTL whole with REVISION 0x0201; its run ends with
# RELEASE 2.1 CHECKS FAIL: own-checks (check-models, design review F8), which its manifest records,
# so this target holds its views to the manifest whatever that run's verdict.
# Release 2.0 sets REVISION 0x0200 by metal on the all-layer build of its commit's RTL.
# Release 1.2 patches the RTL of the checkout that builds it, and its change is proven against the
# release 1.1 layout.
RELEASE_2_2_COMMIT := dfc931bce044ffc1d5a7df4e8acc369fac0f1291
RELEASE_2_1_COMMIT := 409ecdb842f5959b0779994a8d711b317474a5a2
RELEASE_2_0_COMMIT := 0883a8210b747c479f43b8130e5372fe9b110494
RELEASE_1_2_COMMIT := 3678132d9f07090233188843c7827080dd8194d3
RELEASE_FROM_COMMIT_FLAGS ?= --record

.PHONY: release release-2.2 release-2.1 release-2.0 release-1.2
release: release-2.2

# $(1) release, $(2) commit, $(3) the commit's target, $(4) its views folder, $(5) whether its own
# verdict may fail
define release_from_commit
	rm -rf build/release-$(1)-commit && mkdir -p build/release-$(1)-commit
	$(call check_room,build/release-$(1)-commit,$(ROOM_RELEASE_FROM_COMMIT_GIB),make release-$(1))
	git clone -q --no-checkout . build/release-$(1)-commit/commit
	git -C build/release-$(1)-commit/commit checkout -q $(2)
	cd build/release-$(1)-commit/commit && env -i PATH="$$PATH" HOME="$$HOME" make --no-print-directory $(3) \
	    RELEASE_FLAGS="$(RELEASE_FROM_COMMIT_FLAGS)" PDK_ROOT=$(PDK_ROOT) FLOW_HOME=$(FLOW_HOME) $(if $(5),|| true)
	python3 scripts/check_manifest.py views/manifest_$(1).txt build/release-$(1)-commit/commit/$(4) $(2)
endef

release-2.2:
	$(call release_from_commit,2.2,$(RELEASE_2_2_COMMIT),release-2.2,build/release-2.2/views)

release-2.1:
	$(call release_from_commit,2.1,$(RELEASE_2_1_COMMIT),release,build/release-2.1/views,may fail)

release-2.0:
	$(call release_from_commit,2.0,$(RELEASE_2_0_COMMIT),release,build/release-2.0/views)

release-1.2:
	$(call release_from_commit,1.2,$(RELEASE_1_2_COMMIT),release,build/release-1.2/views)

# Slack of every path through the cells that a change list takes, at the slow corner
# It lists each taken cell's worst setup path at CHANGE_PATHS_PERIOD_NS with the cells and wire of the
# path, and fails on a negative slack or a taken cell that no timed path passes.
CHANGE_PATHS_PERIOD_NS ?= $(VIEW_PERIOD_150)
CHANGE_PATHS_SPEF ?= $(FLOW_DIR)/12_finish.spef
CHANGE_PATHS_OUT ?= $(CHECKS_DIR)/change_paths.txt
.PHONY: change-paths
change-paths:
	@mkdir -p $(dir $(CHANGE_PATHS_OUT))
	CHANGE_DB=$(FINAL_DB) CHANGE_SPEF=$(CHANGE_PATHS_SPEF) CHANGE_LIST=$(CHANGE_LIST) CHANGE_OUT=$(CHANGE_PATHS_OUT) \
	    CHANGE_LIBS="$(VIEW_SLOW_LIBS)" SEA_CLK_PERIOD_NS=$(CHANGE_PATHS_PERIOD_NS) \
	    $(call run_layout,scripts/report_change_paths.tcl,$(dir $(CHANGE_PATHS_OUT))change_paths.log) > /dev/null
	@grep -q '^CHANGE PATHS PASS' $(dir $(CHANGE_PATHS_OUT))change_paths.log || { tail -5 $(dir $(CHANGE_PATHS_OUT))change_paths.log; exit 1; }

# Hold that the timing views ask for at the input ports, a generated table of the integration notes
INPUT_HOLD_TABLE ?= doc/input_hold_table.rst

.PHONY: input-hold-table
input-hold-table:
	python3 scripts/input_hold_table.py --views $(VIEWS_DIR) $(INPUT_HOLD_TABLE)

# A copy of this checkout's RTL and bench, described at both clocks, for runs of the grade's
# configuration on a build of this checkout (CI_SOURCE, defined at the top)

$(CI_SOURCE)/design_150.json: $(wildcard rtl/*.sv) tb/sea_tb.sv design.json scripts/write_change_design.py
	rm -rf $(CI_SOURCE) && mkdir -p $(CI_SOURCE)
	cp -r rtl tb $(CI_SOURCE)/
	python3 scripts/write_change_design.py design.json $(CI_SOURCE)
	python3 scripts/write_change_design.py design.json $(CI_SOURCE) --clock clk=$(VIEW_PERIOD_150) --name design_150.json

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
$(FLOW_DIR)/constraints.hash: $(FLOW_DIR)/7_scan_stitch.odb $(FUNCTION_SDC) $(SHIFT_SDC) $(FLOW_DIR)/period.txt flow/check_constraints.tcl $(FLOW_COMMON) FORCE
	$(hash_inputs)

$(FLOW_DIR)/constraints.passed: $(FLOW_DIR)/constraints.hash
	CHECK_SDC=$(FUNCTION_SDC) $(call run_layout,flow/check_constraints.tcl,$(FLOW_DIR)/check_constraints_func.log)
	CHECK_SDC=$(SHIFT_SDC) $(call run_layout,flow/check_constraints.tcl,$(FLOW_DIR)/check_constraints_shift.log)
	touch $@

ci-flow: $(FLOW_DIR)/constraints.passed $(EQUIV_DIR)/passed check-floorplan
	@echo "placed DEF for the early sign-off: $(PLACED_DEF)"

# The early sign-off of the 150 MHz grade, with a description of this checkout's RTL at 6.667 ns
early: ci-flow $(CI_SOURCE)/design_150.json
	signoff run signoff/$(DESIGN)_150.toml -D flow_dir=$(FLOW_DIR) -D synth_dir=$(SYNTH_DIR) -D source_dir=$(CI_SOURCE) \
	    --early $(PLACED_DEF)

# Floorplan and scan targets on a placed DEF, by default the one that CI places
CHECK_DEF ?= $(PLACED_DEF)
check-floorplan: $(CHECK_DEF)
	CHECK_DEF=$(CHECK_DEF) openroad -exit -no_init scripts/check_floorplan.tcl 2>&1 | tee $(FLOW_DIR)/check_floorplan.log

clean-flow:
	rm -rf $(SYNTH_DIR) $(FLOW_DIR)

# Four-state check after reset
.PHONY: xcheck ci ci-function mutant-proofs early-north-south early-recovered
# XCHECK_PLUSARGS=+skip_cfg_reset is the bad input on which the check must fail
XCHECK_PLUSARGS ?=
xcheck:
	tools/xcheck.sh rtl/files.f $(XCHECK_PLUSARGS)

# Testbench, coverage and mutants on the RTL
ci-function:
	signoff run signoff/$(DESIGN).toml -D source_dir=. --only lock,design,bench,coverage,mutants -j $(THREADS) --out build/signoff-function

# Formal runs behind the equivalence of control mutants 100 and 106 (run record, Mutants), on the RTL
# of MUTANT_RTL_DIR
MUTANT_RTL_DIR ?= rtl
mutant-proofs:
	tests/formal/run_mutant_proofs.sh $(MUTANT_RTL_DIR) build/mutant-proofs

# Continuous integration, as the README's test command
# The derivative's flow through placement on the same synthesis, with its floorplan check and the
# early sign-off of signoff/sea_ns_150.toml
NORTH_SOUTH_CI := SEA_OUTLINE=north_south FLOW_DIR=build/north-south/flow
early-north-south: $(CI_SOURCE)/design_150.json
	$(MAKE) --no-print-directory ci-flow $(NORTH_SOUTH_CI)
	signoff run signoff/$(DESIGN)_ns_150.toml -D flow_dir=build/north-south/flow -D synth_dir=$(SYNTH_DIR) \
	    -D source_dir=$(CI_SOURCE) --early build/north-south/flow/8_place.def

# The recovered outline's flow through placement on the same synthesis, with its floorplan check and
# the early sign-off of signoff/sea_area_150.toml
RECOVERED_CI := SEA_OUTLINE=recovered FLOW_DIR=build/recovered/flow
early-recovered: $(CI_SOURCE)/design_150.json
	$(MAKE) --no-print-directory ci-flow $(RECOVERED_CI)
	signoff run signoff/$(DESIGN)_area_150.toml -D flow_dir=build/recovered/flow -D synth_dir=$(SYNTH_DIR) \
	    -D source_dir=$(CI_SOURCE) --early build/recovered/flow/8_place.def

ci: ci-function mutant-proofs xcheck early early-north-south early-recovered

# Own checks on the final layout
# A check judges the file that it is given and builds nothing, so that a faulty copy never starts the
# flow. own-checks first brings the final views up to date. To judge another file, for example:
# make check-scan SCAN_NETLIST=build/flow/7_scan_stitch.v
CHECK_THREADS ?= 4
CHECKS_DIR ?= build/checks
FINAL_NETLIST ?= $(FLOW_DIR)/12_finish.v
SCAN_NETLIST ?= $(if $(wildcard $(FINAL_NETLIST)),$(FINAL_NETLIST),$(FLOW_DIR)/7_scan_stitch.v)
SETPOINT_LAYOUT ?= $(ROUTED_DEF)
TOP_METAL_GDS ?= $(FINAL_GDS)
TOP_METAL_DEF ?= $(ROUTED_DEF)
UTILIZATION_DEF ?= $(ROUTED_DEF)
UTILIZATION_NETLIST ?= $(NETLIST)
# Change list of a metal-only layout, whose taken spares the floorplan check judges as wired in
CHANGE_LIST ?=
KIT_LAYER_MAP := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.map
ABSTRACT_LEF ?= $(VIEWS_DIR)/$(DESIGN).lef
ABSTRACT_DEF ?= $(ROUTED_DEF)
OWN_CHECKS := check-scan check-setpoint check-top-metal check-utilization check-abstract
OWN_CHECKS += check-models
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
	NETLIST=$(UTILIZATION_NETLIST) CHECK_DEF=$(UTILIZATION_DEF) CHANGE_LIST=$(CHANGE_LIST) \
	    openroad -exit -no_init -threads $(CHECK_THREADS) scripts/check_floorplan.tcl 2>&1 | tee $(CHECKS_DIR)/utilization.log

# Timing views against flat timing of the same layout, each interface group at each corner and mode
# The flat runs read the netlist, parasitics and LEF of VIEWS_DIR. MODEL_VIEWS holds the Liberty
# views and hand-off constraints under judgment. MODELS_CSV=runs/timing_models.csv records a run.
MODEL_VIEWS ?= $(VIEWS_DIR)
# The flat runs take the period of SEA_CLK_PERIOD_NS, and the hand-off constraints of the same grade
MODEL_GRADE_NAME := $(if $(filter 7.52,$(SEA_CLK_PERIOD_NS)),,150_)
MODELS_DIR = $(CHECKS_DIR)/models
MODELS_CSV ?= $(MODELS_DIR)/timing_models.csv
MODEL_RUNS := $(foreach corner,$(VIEW_CORNERS),$(foreach mode,$(VIEW_MODES),flat_$(corner)_$(mode) handoff_$(corner)_$(mode) model_$(corner)_$(mode)))
VIEW_LIBS_slow = $(VIEW_SLOW_LIBS)
VIEW_LIBS_fast = $(VIEW_FAST_LIBS)

check-models:
	@mkdir -p $(MODELS_DIR)
	python3 scripts/compare_models.py wrapper $(VIEWS_DIR)/$(DESIGN).v $(DESIGN) $(MODELS_DIR)/wrapper.v
	@$(MAKE) --no-print-directory -j $(CHECK_THREADS) $(addprefix time-,$(MODEL_RUNS)) \
	    || { echo "MODELS FAIL: a timing session failed, see the logs in $(MODELS_DIR)"; exit 1; }
	python3 scripts/compare_models.py compare $(MODELS_DIR) $(MODELS_CSV) --corners $(VIEW_CORNERS) \
	    --modes $(VIEW_MODES) 2>&1 | tee $(MODELS_DIR)/compare.log

# One timing session of the comparison: flat with the project's or the hand-off constraints, or the
# Liberty view in a wrapper
time_name = $(patsubst time-%,%,$@)
time_corner = $(word 2,$(subst _, ,$(time_name)))
time_mode = $(word 3,$(subst _, ,$(time_name)))
time-flat_% time-handoff_%: TIMING_FILES = TIMING_KIND=flat TIMING_NETLIST=$(VIEWS_DIR)/$(DESIGN).v TIMING_TOP=$(DESIGN) \
    TIMING_LEFS="$(KIT_TECH_LEF) $(KIT_CELL_LEF) $(KIT_SRAM_LEFS)" TIMING_LIBS="$(VIEW_LIBS_$(time_corner))" \
    TIMING_SPEF=$(VIEWS_DIR)/$(DESIGN)_$(time_corner).spef
time-flat_%: TIMING_CONSTRAINTS = $(VIEW_SDC_$(time_mode))
time-handoff_%: TIMING_CONSTRAINTS = $(MODEL_VIEWS)/$(DESIGN)_$(MODEL_GRADE_NAME)$(time_mode).sdc
time-model_%: TIMING_FILES = TIMING_KIND=wrapper TIMING_NETLIST=$(MODELS_DIR)/wrapper.v TIMING_TOP=$(DESIGN)_wrapper \
    TIMING_MODEL_CELL=$(DESIGN) TIMING_LEFS="$(KIT_TECH_LEF) $(VIEWS_DIR)/$(DESIGN).lef" \
    TIMING_LIBS="$(firstword $(VIEW_LIBS_$(time_corner))) $(MODEL_VIEWS)/$(DESIGN)_$(time_corner)_$(time_mode).lib"
time-model_%: TIMING_CONSTRAINTS = $(MODEL_VIEWS)/$(DESIGN)_$(MODEL_GRADE_NAME)$(time_mode).sdc
define time_session
	env $(TIMING_FILES) TIMING_SDC=$(TIMING_CONSTRAINTS) TIMING_CORNER=$(time_corner) TIMING_OUT=$(MODELS_DIR)/$(time_name).tsv \
	    openroad -no_splash -no_init -threads 1 -exit scripts/time_interface.tcl > $(MODELS_DIR)/$(time_name).log 2>&1 \
	    || { tail -3 $(MODELS_DIR)/$(time_name).log; exit 1; }
	@tail -1 $(MODELS_DIR)/$(time_name).log
endef

time-flat_%:
	$(time_session)

time-handoff_%:
	$(time_session)

time-model_%:
	$(time_session)

# LEF abstract against the final DEF
check-abstract:
	@mkdir -p $(CHECKS_DIR)
	klayout -zz -r scripts/check_abstract.py -rd lef_file=$(ABSTRACT_LEF) -rd def_file=$(ABSTRACT_DEF) \
	    -rd tech_lef=$(KIT_TECH_LEF) 2>&1 | tee $(CHECKS_DIR)/abstract.log

# Run every own check on the final views, and fail if any fails
own-checks: $(ROUTED_DEF) $(FINAL_GDS) $(VIEWS)
	@failed=""; \
	for check in $(OWN_CHECKS); do $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; done; \
	if [ -n "$$failed" ]; then echo "own checks FAIL:$$failed"; exit 1; fi; \
	echo "own checks PASS: $(OWN_CHECKS)"

# Plant faults in copies of the final views, and see every own check fail on them
own-checks-faults: $(ROUTED_DEF) $(FINAL_GDS) $(VIEWS)
	klayout -zz -r tests/plant_check_faults.py -rd netlist=$(FINAL_NETLIST) -rd def_file=$(ROUTED_DEF) \
	    -rd gds_file=$(FINAL_GDS) -rd layer_map=$(KIT_LAYER_MAP) -rd out_dir=$(FAULTS_DIR) -rd views_dir=$(VIEWS_DIR) \
	    -rd lef_file=$(VIEWS_DIR)/$(DESIGN).lef
	tests/run_check_faults.sh $(FAULTS_DIR) $(FINAL_NETLIST)
