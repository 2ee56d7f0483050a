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

.PHONY: all synth floorplan place clock-tree route gds picture congestion-picture views signoff ci-flow early check-floorplan equivalence clean-flow FORCE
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

# Synthesis
$(SYNTH_DIR)/inputs.hash: $(RTL_FILES) $(FUNCTION_SDC) $(SYNTH_DIR)/period.txt tools/synth.tcl $(KIT_TECH_LEF) FORCE
	$(hash_inputs)

$(NETLIST): $(SYNTH_DIR)/inputs.hash
	@mkdir -p $(SYNTH_DIR)
	$(call run_synthesis,$(SYNTH_DIR),$(FUNCTION_SDC),$(RTL_FILES),$(SYNTH_DIR)/synth.log)

synth: $(NETLIST)

# Layout stages, each from the database of the one before
$(FLOW_DIR)/1_floorplan.hash: $(NETLIST) $(FUNCTION_SDC) $(FLOW_DIR)/period.txt flow/1_floorplan.tcl $(FLOW_COMMON) $(KIT_TECH_LEF) $(FLOW_SRAM_SLOW_LIBS) FORCE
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
runs/congestion.png: $(FLOW_DIR)/10_global_route.odb flow/congestion_map.tcl flow/congestion_image.py
	CONGESTION_DB=$< CONGESTION_CSV=$(FLOW_DIR)/reports/10_congestion_map.csv \
	    $(call run_layout,flow/congestion_map.tcl,$(FLOW_DIR)/congestion_map.log)
	python3 flow/congestion_image.py $(FLOW_DIR)/reports/10_congestion_map.csv $@

congestion-picture: runs/congestion.png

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
define view_handoff_rule
$(VIEWS_DIR)/$(DESIGN)_$(VIEW_GRADE_NAME_$(2))$(1).sdc: $(VIEW_SDC_$(1)) $(FINAL_DB) $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/$(DESIGN)_$(corner).spef) flow/write_view_sdc.tcl $(FLOW_COMMON)
	VIEWS_DIR=$(VIEWS_DIR) FINAL_DB=$(FINAL_DB) VIEW_MODE=$(1) VIEW_MODE_SDC=$(VIEW_SDC_$(1)) VIEW_SDC_OUT=$$@ \
	    SEA_CLK_PERIOD_NS=$(VIEW_PERIOD_$(2)) \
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
ECO_CASE ?= revision_0102
ECO_MODE ?= metal
# REVISION of the routed database that the change tests start from
ECO_BASE_REVISION ?= 0101
ECO_ROOT ?= build/eco
ECO_DIR = $(ECO_ROOT)/$(ECO_CASE)_$(ECO_MODE)
ECO_CHANGES = tests/cases/eco_$(ECO_CASE).txt
ECO_PARAMETERS = $(shell sed -n 's/^# parameters: *//p' $(ECO_CHANGES))
ECO_SIGNOFF_CHECKS ?= timing,routing,antenna

.PHONY: eco eco-base-layers eco-equivalence eco-timing eco-checks eco-tests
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
eco-equivalence:
	rm -rf $(ECO_DIR)/equivalence && mkdir -p $(ECO_DIR)/equivalence/in
	cp -r $(SYNTH_DIR)/stages $(ECO_DIR)/equivalence/in/stages
	$(call run_reference,$(ECO_DIR)/equivalence/in/ref.v,$(RTL_FILES),$(ECO_DIR)/equivalence/reference.log,$(ECO_PARAMETERS))
	$(call strip_scan_outputs,$(ECO_DIR)/13_eco.v,$(ECO_DIR)/equivalence/in/net.v)
	$(call run_equivalence,$(ECO_DIR)/equivalence,$(ECO_DIR)/equivalence/run.log)

# Timing in both modes and corners, and the router's rules, on the changed layout
# The layout is judged at the 150 MHz grade's constraints, with the description of ECO_SOURCE_DIR.
ECO_SOURCE_DIR ?= $(CI_SOURCE)

eco-timing: $(ECO_SOURCE_DIR)/design_150.json
	signoff run signoff/$(DESIGN)_150.toml --only $(ECO_SIGNOFF_CHECKS) -D flow_dir=$(ECO_DIR) -D layout=13_eco \
	    -D source_dir=$(ECO_SOURCE_DIR) -D synth_dir=$(SYNTH_DIR) \
	    --out $(ECO_DIR)/signoff -j $(SIGNOFF_CORES) 2>&1 | tee $(ECO_DIR)/signoff.log
	@grep -q '^SIGNOFF PARTIAL' $(ECO_DIR)/signoff.log && ! grep -q '^ *FAIL ' $(ECO_DIR)/signoff.log

# All three checks of one change, each run even when another fails
eco-checks:
	@failed=""; \
	for check in eco-base-layers eco-equivalence eco-timing; do $(MAKE) --no-print-directory $$check || failed="$$failed $$check"; done; \
	if [ -n "$$failed" ]; then echo "ECO CHECKS FAIL ($(ECO_CASE), $(ECO_MODE)):$$failed"; exit 1; fi; \
	echo "ECO CHECKS PASS ($(ECO_CASE), $(ECO_MODE))"

# The change lists of tests/cases, each with the outcome it must have
eco-tests: $(FLOW_DIR)/12_finish.odb $(FINAL_GDS)
	tests/run_eco_cases.sh $(ECO_ROOT) $(ECO_BASE_REVISION)

# Setpoint bus pin order, as a view and as the table of the integration notes
# pin-order writes them from another DEF, for example: make pin-order PIN_ORDER_DEF=copy.def
# PIN_ORDER_CSV=copy.csv PIN_ORDER_RST=copy.rst
PIN_ORDER_DEF ?= $(ROUTED_DEF)
PIN_ORDER_CSV ?= $(VIEWS_DIR)/$(DESIGN)_setpoint_pins.csv
PIN_ORDER_RST ?= doc/setpoint_pins.rst

$(VIEWS_DIR)/$(DESIGN)_setpoint_pins.csv: $(ROUTED_DEF) scripts/write_pin_order.py
	python3 scripts/write_pin_order.py $(ROUTED_DEF) $@ doc/setpoint_pins.rst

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
	CLASS_DB=$(CLASS_DB) CLASS_CORNER=$(word 1,$(subst -, ,$*)) CLASS_MODE=$(word 2,$(subst -, ,$*)) \
	    CLASS_SPEF=$(CLASS_SPEF_DIR)/$(CLASS_SPEF_$(word 1,$(subst -, ,$*))) CLASS_LIBS="$(VIEW_LIBS_$(word 1,$(subst -, ,$*)))" \
	    CLASS_SDC=$(VIEW_SDC_$(word 2,$(subst -, ,$*))) SEA_CLK_PERIOD_NS=$(CLASS_PERIOD_NS) THREADS=2 \
	    CLASS_OUT=$(CLASS_DIR)/class-$*.txt $(call run_layout,scripts/report_timing_classes.tcl,$(CLASS_DIR)/class-$*.log) > /dev/null
	@grep -q '^CLASSES DONE' $(CLASS_DIR)/class-$*.log || { tail -5 $(CLASS_DIR)/class-$*.log; exit 1; }

.PHONY: pin-order
pin-order:
	python3 scripts/write_pin_order.py $(PIN_ORDER_DEF) $(PIN_ORDER_CSV) $(PIN_ORDER_RST)

# Sign-off of the all-layer block: release 2.1's build in this checkout
# It builds release 2.1 from a clean build folder, writes the views and runs both whole sign-off
# runs and every own check, as make release-2.1 does, but without the clean checkout and the
# manifest. Every part runs even when an earlier one fails.
SIGNOFF_CORES ?= 6
# --record writes the runs' figures to runs/signoff.csv
RELEASE_FLAGS ?=

signoff:
	rm -rf $(R21_DIR)
	$(MAKE) release-2.1-build

# Release 2.1's all-layer build in this checkout
# Release 2.1 is the 150 MHz grade with the power recovery. Its RTL is this checkout's with
# eco/release_2_1.patch applied to a copy, which sets REVISION to 0x0201; release-2.1-source writes
# the copy to build/release-2.1/source with the bench and two design descriptions, one at each
# clock. The layout flow synthesizes that copy and lays it out whole in build/release-2.1, at
# 6.667 ns. It is signed off with signoff/sea_150.toml at 6.667 ns and with signoff/sea.toml at the
# requirements' 7.52 ns on the same build. The released views and manifest of release 2.1 come from
# its commit (make release-2.1, below); this build writes its timing views with the fix of design
# review F8, so its Liberty views are not the released ones.
R21_DIR := build/release-2.1
R21_SOURCE := $(R21_DIR)/source
R21_SYNTH := $(R21_DIR)/synth
R21_FLOW := $(R21_DIR)/flow
R21_VIEWS := $(R21_DIR)/views
R21_CHECKS := $(R21_DIR)/checks
R21_SIGNOFF_150 := $(R21_DIR)/signoff-150
R21_SIGNOFF_133 := $(R21_DIR)/signoff-133
R21_PATCH := eco/release_2_1.patch
R21_REVISION := 0201
R21_RTL_FILES := $(addprefix $(R21_SOURCE)/,$(RTL_FILES))
R21_RELEASE_VIEWS := $(subst $(VIEWS_DIR)/,$(R21_VIEWS)/,$(VIEWS))
COMMITTED_VIEWS := $(filter %.lef %.lib %.sdc %.csv,$(R21_RELEASE_VIEWS))
# The release's build, for the flow, the views and the own checks
R21_LAYOUT := FLOW_DIR=$(R21_FLOW) SYNTH_DIR=$(R21_SYNTH) RTL_FILES="$(R21_RTL_FILES)" VIEWS_DIR=$(R21_VIEWS) \
    CHECKS_DIR=$(R21_CHECKS)
R21_SIGNOFF_VARS := -D flow_dir=$(R21_FLOW) -D layout=12_finish -D synth_dir=$(R21_SYNTH) -D source_dir=$(R21_SOURCE) \
    -D views_dir=$(R21_VIEWS)
# Views that the chip keeps from release 2.0, committed in views/release_2.0 and proven by the
# digests of its manifest
R20_KEPT_DIR := views/release_2.0
R20_MANIFEST := views/manifest_2.0.txt

.PHONY: release release-2.1-build release-2.1-source release-2.1-signoff release-2.1-checks
.PHONY: release-2.1-faults release-2.1-picture release-2.1 release-2.0 release-1.2 committed-views
release: release-2.2

# Build, sign off at both clocks, then the own checks, each run even when another fails
release-2.1-build:
	$(MAKE) release-2.1-source
	$(MAKE) gds $(R21_LAYOUT)
	$(MAKE) views $(R21_LAYOUT)
	status=0; \
	$(MAKE) release-2.1-signoff || status=1; \
	$(MAKE) release-2.1-checks || status=1; \
	exit $$status

# Copy the RTL and the testbench, apply the release's patch, and describe the copy at each clock
release-2.1-source:
	rm -rf $(R21_SOURCE) && mkdir -p $(R21_SOURCE)
	cp -r rtl $(R21_SOURCE)/rtl
	cp -r tb $(R21_SOURCE)/tb
	patch -d $(R21_SOURCE) -p1 --no-backup-if-mismatch < $(R21_PATCH)
	python3 scripts/write_change_design.py design.json $(R21_SOURCE)
	python3 scripts/write_change_design.py design.json $(R21_SOURCE) --clock clk=$(VIEW_PERIOD_150) --name design_150.json

# Both whole sign-off runs on the same build, side by side, then the release bars for both
release-2.1-signoff:
	status=0; \
	signoff run signoff/$(DESIGN)_150.toml $(R21_SIGNOFF_VARS) --out $(R21_SIGNOFF_150) -j $(SIGNOFF_CORES) $(RELEASE_FLAGS) \
	    > $(R21_DIR)/signoff-150.log 2>&1 & first=$$!; \
	signoff run signoff/$(DESIGN).toml $(R21_SIGNOFF_VARS) --out $(R21_SIGNOFF_133) -j $(SIGNOFF_CORES) $(RELEASE_FLAGS) \
	    > $(R21_DIR)/signoff-133.log 2>&1 & second=$$!; \
	wait $$first || status=1; wait $$second || status=1; \
	tail -n 3 $(R21_DIR)/signoff-150.log $(R21_DIR)/signoff-133.log; \
	signoff run signoff/$(DESIGN)_150.toml $(R21_SIGNOFF_VARS) --out $(R21_SIGNOFF_150)-release -j $(SIGNOFF_CORES) --release \
	    > $(R21_DIR)/signoff-150-release.log 2>&1 & first=$$!; \
	signoff run signoff/$(DESIGN).toml $(R21_SIGNOFF_VARS) --out $(R21_SIGNOFF_133)-release -j $(SIGNOFF_CORES) --release \
	    > $(R21_DIR)/signoff-133-release.log 2>&1 & second=$$!; \
	wait $$first || status=1; wait $$second || status=1; \
	tail -n 3 $(R21_DIR)/signoff-150-release.log $(R21_DIR)/signoff-133-release.log; \
	exit $$status

# Own checks of the release, each run even when another fails
# The flow checks of the release's build (constraints in both modes, equivalence of the stitched
# netlist with the release's RTL, floorplan), the own checks on the views, the four-state check of
# the copy, the scan enable report, the metal-only change tests on the release's routed database
# (REVISION 0x0201), the path classes at both clocks, the power breakdown at both clocks, the open
# time of the control registers' clock gates on the workload, the LEF
# outline and pins and the setpoint pin order against release 2.0's, and the input hold table of
# the integration notes from the views.
SRAM_TYP_LIB = $(KIT)/sg13g2_sram/lib/$(1)_typ_1p20V_25C.lib

release-2.1-checks:
	@mkdir -p $(R21_CHECKS)
	@failed=""; \
	$(MAKE) --no-print-directory ci-flow $(R21_LAYOUT) || failed="$$failed flow-checks"; \
	$(MAKE) --no-print-directory own-checks $(R21_LAYOUT) || failed="$$failed own-checks"; \
	tools/xcheck.sh $(R21_SOURCE)/files.f || failed="$$failed xcheck"; \
	$(MAKE) --no-print-directory scan-enable-report $(R21_LAYOUT) SCAN_ENABLE_LOG=$(R21_CHECKS)/scan_enable.log \
	    || failed="$$failed scan-enable"; \
	$(MAKE) --no-print-directory scan-enable-report $(R21_LAYOUT) SCAN_ENABLE_SPEF=$(R21_VIEWS)/$(DESIGN)_slow.spef \
	    SCAN_ENABLE_LOG=$(R21_CHECKS)/scan_enable_signoff_rc.log || failed="$$failed scan-enable-signoff-rc"; \
	$(MAKE) --no-print-directory eco-tests $(R21_LAYOUT) ECO_ROOT=$(R21_DIR)/eco ECO_BASE_REVISION=$(R21_REVISION) \
	    ECO_SOURCE_DIR=$(R21_SOURCE) FINAL_GDS=$(R21_FLOW)/$(DESIGN).gds || failed="$$failed eco-tests"; \
	for grade in 150 133; do \
	    $(MAKE) --no-print-directory timing-classes $(R21_LAYOUT) CLASS_PERIOD_NS=$$( [ $$grade = 150 ] && echo $(VIEW_PERIOD_150) || echo $(VIEW_PERIOD_133)) \
	        CLASS_SPEF_DIR=$(R21_SIGNOFF_150)/parasitics CLASS_DIR=$(R21_CHECKS)/classes_$$grade || failed="$$failed classes-$$grade"; \
	    python3 scripts/power_breakdown.py $(R21_DIR)/signoff-$$grade --label "release 2.1 at $$grade MHz" \
	        --history-lib $(call SRAM_TYP_LIB,$(firstword $(SRAMS))) --profile-lib $(call SRAM_TYP_LIB,$(lastword $(SRAMS))) \
	        --csv $(R21_CHECKS)/power_$$grade.csv 2>&1 | tee $(R21_CHECKS)/power_$$grade.log || failed="$$failed power-$$grade"; \
	done; \
	python3 scripts/check_gate_duty.py $(R21_SIGNOFF_150) 2>&1 | tee $(R21_CHECKS)/gate_duty.log || failed="$$failed gate-duty"; \
	python3 scripts/check_manifest.py $(R20_MANIFEST) $(R20_KEPT_DIR) $(RELEASE_2_0_COMMIT) --only $(DESIGN).lef $(DESIGN)_setpoint_pins.csv \
	    || failed="$$failed release-2.0-copies"; \
	python3 scripts/compare_lef_pins.py $(R20_KEPT_DIR)/$(DESIGN).lef $(R21_VIEWS)/$(DESIGN).lef 2>&1 | tee $(R21_CHECKS)/lef_pins.log \
	    || failed="$$failed lef-pins"; \
	cmp $(R20_KEPT_DIR)/$(DESIGN)_setpoint_pins.csv $(R21_VIEWS)/$(DESIGN)_setpoint_pins.csv \
	    && echo "setpoint pin order equal to release 2.0" || failed="$$failed pin-order"; \
	python3 scripts/input_hold_table.py --views $(R21_VIEWS) $(INPUT_HOLD_TABLE) || failed="$$failed input-hold"; \
	if [ -n "$$failed" ]; then echo "RELEASE 2.1 CHECKS FAIL:$$failed"; exit 1; fi; \
	echo "RELEASE 2.1 CHECKS PASS"

# Plant faults in copies of the release 2.1 views, and see every own check fail on them
release-2.1-faults:
	$(MAKE) own-checks-faults $(R21_LAYOUT)

# Layout picture of release 2.1, drawn from the GDS of its views with nothing built first
release-2.1-picture:
	klayout -zz -r flow/layout_image.py -rd gds_file=$(R21_VIEWS)/$(DESIGN).gds -rd image_file=runs/layout.png -rd width=900 \
	    -rd layer_file=$(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.lyp

# Earlier releases, each from its own commit
# An earlier release is built by the Makefile of its release commit in a clone of this repository
# at that commit, and its views are then held to the manifest that its release run wrote. Each
# release commit predates the figures that its run recorded, so the clone's run records its own
# (--record, into the clone's runs/signoff.csv), as the release run did; without them its record
# check finds no row. Release 2.0 is judged by its own limits there: the energy goal of release 2.1
# does not apply to it.
# Release 2.1 lays out its commit's RTL whole with REVISION 0x0201; its run ends with
# RELEASE 2.1 CHECKS FAIL: own-checks (check-models, design review F8), which the manifest records,
# so this target holds its views to the manifest whatever that run's verdict.
RELEASE_2_1_COMMIT := 409ecdb842f5959b0779994a8d711b317474a5a2
R21_CLONE := build/release-2.1-commit/commit
R21_MANIFEST := views/manifest_2.1.txt
RELEASE_2_1_FLAGS ?= --record

release-2.1:
	rm -rf $(R21_CLONE) && mkdir -p $(dir $(R21_CLONE))
	git clone -q --no-checkout . $(R21_CLONE)
	git -C $(R21_CLONE) checkout -q $(RELEASE_2_1_COMMIT)
	cd $(R21_CLONE) && env -i PATH="$$PATH" HOME="$$HOME" make --no-print-directory release \
	    RELEASE_FLAGS="$(RELEASE_2_1_FLAGS)" PDK_ROOT=$(PDK_ROOT) FLOW_HOME=$(FLOW_HOME) || true
	python3 scripts/check_manifest.py $(R21_MANIFEST) $(R21_CLONE)/build/release-2.1/views $(RELEASE_2_1_COMMIT)

# Release 2.0 sets REVISION 0x0200 by metal on the all-layer build of its commit's RTL.
RELEASE_2_0_COMMIT := 0883a8210b747c479f43b8130e5372fe9b110494
R20_CLONE := build/release-2.0/commit
RELEASE_2_0_FLAGS ?= --record

release-2.0:
	rm -rf $(R20_CLONE) && mkdir -p $(dir $(R20_CLONE))
	git clone -q --no-checkout . $(R20_CLONE)
	git -C $(R20_CLONE) checkout -q $(RELEASE_2_0_COMMIT)
	cd $(R20_CLONE) && env -i PATH="$$PATH" HOME="$$HOME" make --no-print-directory release \
	    RELEASE_FLAGS="$(RELEASE_2_0_FLAGS)" PDK_ROOT=$(PDK_ROOT) FLOW_HOME=$(FLOW_HOME)
	python3 scripts/check_manifest.py $(R20_MANIFEST) $(R20_CLONE)/build/release-2.0/views $(RELEASE_2_0_COMMIT)

# Release 1.2 patches the RTL of the checkout that builds it, and its change is proven against the
# release 1.1 layout.
RELEASE_1_2_COMMIT := 3678132d9f07090233188843c7827080dd8194d3
R12_CLONE := build/release-1.2/commit
R12_MANIFEST := views/manifest_1.2.txt
RELEASE_1_2_FLAGS ?= --record

release-1.2:
	rm -rf $(R12_CLONE) && mkdir -p $(dir $(R12_CLONE))
	git clone -q --no-checkout . $(R12_CLONE)
	git -C $(R12_CLONE) checkout -q $(RELEASE_1_2_COMMIT)
	cd $(R12_CLONE) && env -i PATH="$$PATH" HOME="$$HOME" make --no-print-directory release \
	    RELEASE_FLAGS="$(RELEASE_1_2_FLAGS)" PDK_ROOT=$(PDK_ROOT) FLOW_HOME=$(FLOW_HOME)
	python3 scripts/check_manifest.py $(R12_MANIFEST) $(R12_CLONE)/build/release-1.2/views $(RELEASE_1_2_COMMIT)

# Release 2.2: a functional change by metal alone on the release 2.1 layout
# make release-2.2 (also make release) builds it from a clean checkout and an empty build folder:
# release 2.1 is rebuilt by the Makefile of its commit in a clone (release-2.2-base) and held to
# the digests of its manifest, which stops the build on any difference; the change's RTL, model and
# cases are patched into a copy after release 2.1's patch (release-2.2-source) and synthesized
# (release-2.2-synth); flow/13_eco.tcl applies eco/release_2_2.txt to the rebuilt routed database in
# the metal-only mode (release-2.2-eco); the views are written from the changed layout; and
# signoff/sea_2_2_150.toml (6.667 ns) and signoff/sea_2_2.toml (7.52 ns) judge it, each whole and
# then with --release, before the own checks of the change (release-2.2-checks).
R22_DIR := build/release-2.2
R22_BASE := $(R22_DIR)/base
R22_BASE_BUILD := $(R22_BASE)/build/release-2.1
R22_BASE_FLOW := $(R22_BASE_BUILD)/flow
R22_BASE_VIEWS := $(R22_BASE_BUILD)/views
R22_SOURCE := $(R22_DIR)/source
R22_SYNTH := $(R22_DIR)/synth
R22_ECO := $(R22_DIR)/eco
R22_VIEWS := $(R22_DIR)/views
R22_CHECKS := $(R22_DIR)/checks
R22_SIGNOFF_150 := $(R22_DIR)/signoff-150
R22_SIGNOFF_133 := $(R22_DIR)/signoff-133
R22_MODEL_PATCH := eco/release_2_2_model.patch
R22_PATCH := eco/release_2_2.patch
R22_CHANGES := eco/release_2_2.txt
R22_REGISTERS := eco/release_2_2_registers.txt
R22_REVISION := 0202
R22_RTL_FILES := $(addprefix $(R22_SOURCE)/,$(RTL_FILES))
R22_RELEASE_VIEWS := $(subst $(VIEWS_DIR)/,$(R22_VIEWS)/,$(VIEWS))
R22_BASE_LIBS := $(firstword $(KIT_SLOW_LIBS)) $(foreach sram,$(SRAMS),$(R22_BASE_FLOW)/lib/$(sram)_slow_1p08V_125C.lib)
# The thread count of the release 2.1 run, at which its database repeats exactly
R22_BASE_THREADS := 8
# The changed layout, for the views and the own checks
R22_LAYOUT := FLOW_DIR=$(R22_DIR)/flow FLOW_SLOW_LIBS="$(R22_BASE_LIBS)" SYNTH_DIR=$(R22_SYNTH) \
    RTL_FILES="$(R22_RTL_FILES)" FINAL_DB=$(R22_ECO)/13_eco.odb ROUTED_DEF=$(R22_ECO)/13_eco.def \
    FINAL_GDS=$(R22_ECO)/$(DESIGN).gds FINAL_NETLIST=$(R22_ECO)/13_eco.v VIEWS_DIR=$(R22_VIEWS) CHECKS_DIR=$(R22_CHECKS) \
    CHANGE_LIST=$(R22_CHANGES)
# Views of release 2.1 that the change must keep, committed in views/release_2.1 and held to the
# release 2.1 manifest first
R21_KEPT_DIR := views/release_2.1

.PHONY: release-2.2 release-2.2-build release-2.2-base release-2.2-source release-2.2-synth release-2.2-eco
.PHONY: release-2.2-views release-2.2-signoff release-2.2-checks release-2.2-picture release-2.2-committed-views

release-2.2:
	@test -z "$$(git status --porcelain)" || { echo "RELEASE FAIL: the checkout has changes"; exit 1; }
	mkdir -p build && chmod -R u+w build/.
	find build/ -mindepth 1 -delete
	status=0; \
	$(MAKE) release-2.2-build || status=1; \
	python3 scripts/write_manifest.py $(R22_SIGNOFF_150)/report.json $(R22_VIEWS)/manifest.txt $(R22_RELEASE_VIEWS) \
	    --kit $(KIT_FILES) || status=1; \
	if [ $$status -ne 0 ]; then echo "RELEASE FAIL"; exit 1; fi; \
	echo "RELEASE PASS: release 2.2 views and manifest in $(R22_VIEWS)"

# Base, change and views, then both sign-off runs and the own checks, each run even when the other fails
release-2.2-build:
	$(MAKE) release-2.2-base
	$(MAKE) release-2.2-source
	$(MAKE) release-2.2-synth
	$(MAKE) release-2.2-eco
	$(MAKE) release-2.2-views
	status=0; \
	$(MAKE) release-2.2-signoff || status=1; \
	$(MAKE) release-2.2-checks || status=1; \
	exit $$status

# Release 2.1's routed database, rebuilt by the Makefile of its commit and held to its manifest
# The clone builds the source copy, the layout and the views as its release run did, at the same
# thread count, in an environment that holds only the search path and the home folder. Its own
# sign-off runs and checks are not run here: the manifest's digests of the GDS, streamed from the
# routed DEF, and of the netlist written from the database show that the database is the released one.
release-2.2-base:
	if [ -d $(R22_BASE) ]; then chmod -R u+w $(R22_BASE); fi
	rm -rf $(R22_BASE) && mkdir -p $(dir $(R22_BASE))
	git clone -q --no-checkout . $(R22_BASE)
	git -C $(R22_BASE) checkout -q $(RELEASE_2_1_COMMIT)
	cd $(R22_BASE) && env -i PATH="$$PATH" HOME="$$HOME" make --no-print-directory release-2.1-source \
	    PDK_ROOT=$(PDK_ROOT) FLOW_HOME=$(FLOW_HOME)
	cd $(R22_BASE) && env -i PATH="$$PATH" HOME="$$HOME" make --no-print-directory gds views \
	    THREADS=$(R22_BASE_THREADS) PDK_ROOT=$(PDK_ROOT) FLOW_HOME=$(FLOW_HOME) \
	    FLOW_DIR=build/release-2.1/flow SYNTH_DIR=build/release-2.1/synth VIEWS_DIR=build/release-2.1/views \
	    CHECKS_DIR=build/release-2.1/checks RTL_FILES="$(addprefix build/release-2.1/source/,$(RTL_FILES))" \
	    > $(abspath $(R22_DIR))/base_build.log 2>&1 || { tail -n 5 $(R22_DIR)/base_build.log; exit 1; }
	python3 scripts/check_manifest.py $(R21_MANIFEST) $(R22_BASE_VIEWS) $(RELEASE_2_1_COMMIT) 2>&1 \
	    | tee $(R22_DIR)/base_manifest.log
	chmod -R a-w $(R22_BASE)/build

# Copy the RTL, bench, model and cases, apply release 2.1's patch, then the change's model and cases,
# then its RTL; write the cases with the patched model, and describe the copy at each clock
release-2.2-source:
	rm -rf $(R22_SOURCE) && mkdir -p $(R22_SOURCE)
	cp -r rtl tb model tests design.json $(R22_SOURCE)/
	patch -d $(R22_SOURCE) -p1 --no-backup-if-mismatch < $(R21_PATCH)
	patch -d $(R22_SOURCE) -p1 --no-backup-if-mismatch < $(R22_MODEL_PATCH)
	patch -d $(R22_SOURCE) -p1 --no-backup-if-mismatch < $(R22_PATCH)
	cd $(R22_SOURCE) && python3 tests/gen_cases.py > gen_cases.log
	python3 scripts/write_change_design.py $(R22_SOURCE)/design.json $(R22_SOURCE)
	python3 scripts/write_change_design.py $(R22_SOURCE)/design.json $(R22_SOURCE) --clock clk=$(VIEW_PERIOD_150) \
	    --name design_150.json

# Synthesized netlist of the change, the reference of size and equiv
# A synthesis of the change's whole RTL (in synth/full) moves synthesis throughout, and the sign-off's
# equivalence left 38 multiplier registers undecided against it. The change's netlist is therefore
# release 2.1's synthesized netlist with the fan-in of the change's registers and of the FIFO data
# pins of bits 58 to 63 copied from that synthesis (scripts/patch_synthesis.py), and it is proved
# equal to the change's RTL before anything is judged against it. Its equivalence checks take release
# 2.1's synthesis stages as hints, which its unchanged logic follows.
R22_SINKS := 'u_post.flag_point_q$$*/D' 'u_post.flag_update_q$$*/D' 'u_post.flagged_count_q*/D' \
    'u_post.g_fifo*.entry_q?5[89]?$$*/D' 'u_post.g_fifo*.entry_q?6[0-3]?$$*/D'
R22_SYNTH_CHECK := $(R22_SYNTH)/equivalence

release-2.2-synth:
	rm -rf $(R22_SYNTH) && mkdir -p $(R22_SYNTH)/full
	$(call run_synthesis,$(R22_SYNTH)/full,$(FUNCTION_SDC),$(R22_RTL_FILES),$(R22_SYNTH)/full/synth.log)
	python3 scripts/patch_synthesis.py $(R22_BASE_BUILD)/synth/$(DESIGN).v $(R22_SYNTH)/full/$(DESIGN).v \
	    $(R22_SYNTH)/$(DESIGN).v --sinks $(R22_SINKS) --report $(R22_SYNTH)/patch.rpt
	cp -r $(R22_BASE_BUILD)/synth/stages $(R22_SYNTH)/stages && chmod -R u+w $(R22_SYNTH)/stages
	rm -rf $(R22_SYNTH_CHECK) && mkdir -p $(R22_SYNTH_CHECK)/in
	cp -r $(R22_SYNTH)/stages $(R22_SYNTH_CHECK)/in/stages
	$(call run_reference,$(R22_SYNTH_CHECK)/in/ref.v,$(R22_RTL_FILES),$(R22_SYNTH_CHECK)/reference.log)
	$(call strip_scan_outputs,$(R22_SYNTH)/$(DESIGN).v,$(R22_SYNTH_CHECK)/in/net.v)
	$(call run_equivalence,$(R22_SYNTH_CHECK),$(R22_SYNTH_CHECK)/run.log)

# The change list, checked against its mapping, on the rebuilt routed database in the metal-only mode
release-2.2-eco:
	python3 eco/release_2_2.py --check
	rm -rf $(R22_ECO) && mkdir -p $(R22_ECO)
	FLOW_DIR=$(R22_BASE_FLOW) FLOW_SLOW_LIBS="$(R22_BASE_LIBS)" THREADS=$(R22_BASE_THREADS) ECO_CHANGES=$(R22_CHANGES) \
	    ECO_DIR=$(R22_ECO) ECO_MODE=metal $(call run_layout,flow/13_eco.tcl,$(R22_ECO)/13_eco.log)
	klayout -zz -r flow/stream_gds.py -rd def_file=$(R22_ECO)/13_eco.def -rd gds_file=$(R22_ECO)/$(DESIGN).gds \
	    -rd top=$(DESIGN) -rd tech_file=$(KIT_LAYER_TECH) -rd lef_files="$(KIT_TECH_LEF) $(KIT_CELL_LEF) $(KIT_SRAM_LEFS)" \
	    -rd gds_files="$(KIT_CELL_GDS) $(KIT_SRAM_GDS)" 2>&1 | tee $(R22_ECO)/stream_gds.log

release-2.2-views:
	$(MAKE) views $(R22_LAYOUT)

# Both whole sign-off runs of the change side by side, then the release bars for both
release-2.2-signoff:
	status=0; \
	signoff run signoff/$(DESIGN)_2_2_150.toml --out $(R22_SIGNOFF_150) -j $(SIGNOFF_CORES) $(RELEASE_FLAGS) \
	    > $(R22_DIR)/signoff-150.log 2>&1 & first=$$!; \
	signoff run signoff/$(DESIGN)_2_2.toml --out $(R22_SIGNOFF_133) -j $(SIGNOFF_CORES) $(RELEASE_FLAGS) \
	    > $(R22_DIR)/signoff-133.log 2>&1 & second=$$!; \
	wait $$first || status=1; wait $$second || status=1; \
	tail -n 3 $(R22_DIR)/signoff-150.log $(R22_DIR)/signoff-133.log; \
	signoff run signoff/$(DESIGN)_2_2_150.toml --out $(R22_SIGNOFF_150)-release -j $(SIGNOFF_CORES) --release \
	    > $(R22_DIR)/signoff-150-release.log 2>&1 & first=$$!; \
	signoff run signoff/$(DESIGN)_2_2.toml --out $(R22_SIGNOFF_133)-release -j $(SIGNOFF_CORES) --release \
	    > $(R22_DIR)/signoff-133-release.log 2>&1 & second=$$!; \
	wait $$first || status=1; wait $$second || status=1; \
	tail -n 3 $(R22_DIR)/signoff-150-release.log $(R22_DIR)/signoff-133-release.log; \
	exit $$status

# Own checks of the change, each run even when another fails
# The own checks on the changed layout and views (scan shift and capture through every chain with
# the taken spare flip-flops, the setpoint bus, TopMetal2, the floorplan with the taken spares wired
# in, the LEF abstract, the timing views against flat timing), the base layers against the rebuilt
# release 2.1 GDS, the equivalence of the changed netlist with the change's RTL, the four-state check
# of the copy, the scan enable report, the slack of every path through the change, the path classes
# and the power breakdown at both clocks, the LEF outline and pins and the setpoint pin order against
# release 2.1's (committed in views/release_2.1 and held to its manifest first), the views that the
# change leaves as release 2.1 wrote them, and the input hold table of the integration notes.
release-2.2-checks:
	@mkdir -p $(R22_CHECKS)
	@failed=""; \
	$(MAKE) --no-print-directory own-checks $(R22_LAYOUT) || failed="$$failed own-checks"; \
	$(MAKE) --no-print-directory eco-base-layers FINAL_GDS=$(R22_BASE_FLOW)/$(DESIGN).gds ROUTED_DEF=$(R22_BASE_FLOW)/12_finish.def \
	    ECO_DIR=$(R22_ECO) -o $(R22_BASE_FLOW)/$(DESIGN).gds || failed="$$failed base-layers"; \
	$(MAKE) --no-print-directory eco-equivalence ECO_DIR=$(R22_ECO) ECO_CHANGES=$(R22_CHANGES) SYNTH_DIR=$(R22_SYNTH) \
	    RTL_FILES="$(R22_RTL_FILES)" || failed="$$failed equivalence"; \
	tools/xcheck.sh $(R22_SOURCE)/files.f || failed="$$failed xcheck"; \
	tests/formal/run_mutant_proofs.sh $(R22_SOURCE)/rtl $(R22_CHECKS)/mutant_proofs 2>&1 | tee $(R22_CHECKS)/mutant_proofs.log \
	    || failed="$$failed mutant-proofs"; \
	$(MAKE) --no-print-directory scan-enable-report $(R22_LAYOUT) SCAN_ENABLE_SPEF=$(R22_VIEWS)/$(DESIGN)_slow.spef \
	    SCAN_ENABLE_LOG=$(R22_CHECKS)/scan_enable_signoff_rc.log || failed="$$failed scan-enable-signoff-rc"; \
	$(MAKE) --no-print-directory change-paths $(R22_LAYOUT) CHANGE_PATHS_SPEF=$(R22_SIGNOFF_150)/parasitics/$(CLASS_SPEF_slow) \
	    CHANGE_PATHS_OUT=$(R22_CHECKS)/change_paths.txt || failed="$$failed change-paths"; \
	for grade in 150 133; do \
	    $(MAKE) --no-print-directory timing-classes $(R22_LAYOUT) CLASS_PERIOD_NS=$$( [ $$grade = 150 ] && echo $(VIEW_PERIOD_150) || echo $(VIEW_PERIOD_133)) \
	        CLASS_SPEF_DIR=$(R22_SIGNOFF_150)/parasitics CLASS_DIR=$(R22_CHECKS)/classes_$$grade || failed="$$failed classes-$$grade"; \
	    python3 scripts/power_breakdown.py $(R22_DIR)/signoff-$$grade --label "release 2.2 at $$grade MHz" \
	        --history-lib $(call SRAM_TYP_LIB,$(firstword $(SRAMS))) --profile-lib $(call SRAM_TYP_LIB,$(lastword $(SRAMS))) \
	        --csv $(R22_CHECKS)/power_$$grade.csv 2>&1 | tee $(R22_CHECKS)/power_$$grade.log || failed="$$failed power-$$grade"; \
	done; \
	python3 scripts/check_manifest.py $(R21_MANIFEST) $(R21_KEPT_DIR) $(RELEASE_2_1_COMMIT) --only $(DESIGN).lef \
	    $(DESIGN)_setpoint_pins.csv || failed="$$failed release-2.1-copies"; \
	python3 scripts/compare_lef_pins.py $(R21_KEPT_DIR)/$(DESIGN).lef $(R22_VIEWS)/$(DESIGN).lef 2>&1 | tee $(R22_CHECKS)/lef_pins.log \
	    || failed="$$failed lef-pins"; \
	cmp $(R21_KEPT_DIR)/$(DESIGN)_setpoint_pins.csv $(R22_VIEWS)/$(DESIGN)_setpoint_pins.csv \
	    && echo "setpoint pin order equal to release 2.1" || failed="$$failed pin-order"; \
	python3 scripts/compare_views.py $(R21_MANIFEST) $(R22_VIEWS) 2>&1 | tee $(R22_CHECKS)/views_kept.log \
	    || failed="$$failed views-kept"; \
	python3 scripts/input_hold_table.py --views $(R22_VIEWS) $(INPUT_HOLD_TABLE) || failed="$$failed input-hold"; \
	if [ -n "$$failed" ]; then echo "RELEASE 2.2 CHECKS FAIL:$$failed"; exit 1; fi; \
	echo "RELEASE 2.2 CHECKS PASS"

# Layout picture of release 2.2, drawn from the GDS of its views
release-2.2-picture:
	klayout -zz -r flow/layout_image.py -rd gds_file=$(R22_VIEWS)/$(DESIGN).gds -rd image_file=runs/layout.png -rd width=900 \
	    -rd layer_file=$(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.lyp

# Copy the small text views of release 2.2 into views/, to be committed
release-2.2-committed-views:
	@mkdir -p views
	cp $(filter %.lef %.lib %.sdc %.csv,$(R22_RELEASE_VIEWS)) views/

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

# The layout flow on three netlists, each in a folder of its own under build/netlists
# One set of flow settings must take release 2.1's RTL (this checkout's with REVISION 0x0201), this
# checkout's RTL and release 2.0's RTL (its commit's with REVISION 0x0200) to a routed layout with
# no router violation and positive setup at 6.667 ns. Each flow runs at NETLIST_THREADS threads.
NETLISTS_DIR := build/netlists
NETLIST_THREADS ?= 4
NETLIST_NAMES := release-2.1 main release-2.0
NETLIST_PATCH_release-2.1 := $(R21_PATCH)
NETLIST_PATCH_release-2.0 := eco/release_2_0.patch
NETLIST_COMMIT_release-2.0 := $(RELEASE_2_0_COMMIT)

.PHONY: netlists
netlists:
	@$(MAKE) --no-print-directory -k -j 3 $(addprefix netlist-,$(NETLIST_NAMES)); \
	status=$$?; \
	for name in $(NETLIST_NAMES); do \
	    grep -h "^timing 12_finish" $(NETLISTS_DIR)/$$name/flow/12_finish.log 2>/dev/null | sed "s/^/$$name: /" \
	        || echo "$$name: no routed layout"; \
	done; \
	exit $$status

define netlist_rule
.PHONY: netlist-$(1)
netlist-$(1):
	rm -rf $(NETLISTS_DIR)/$(1) && mkdir -p $(NETLISTS_DIR)/$(1)/source/eco
	$(if $(NETLIST_COMMIT_$(1)),git archive $(NETLIST_COMMIT_$(1)) rtl tb $(NETLIST_PATCH_$(1)) | tar -x -C $(NETLISTS_DIR)/$(1)/source,cp -r rtl tb $(NETLISTS_DIR)/$(1)/source/)
	$(if $(NETLIST_PATCH_$(1)),patch -d $(NETLISTS_DIR)/$(1)/source -p1 --no-backup-if-mismatch < $(NETLIST_PATCH_$(1)))
	$$(MAKE) --no-print-directory gds THREADS=$(NETLIST_THREADS) FLOW_DIR=$(NETLISTS_DIR)/$(1)/flow SYNTH_DIR=$(NETLISTS_DIR)/$(1)/synth \
	    RTL_FILES="$(addprefix $(NETLISTS_DIR)/$(1)/source/,$(RTL_FILES))" > $(NETLISTS_DIR)/$(1)/flow.log 2>&1 \
	    || { tail -n 3 $(NETLISTS_DIR)/$(1)/flow.log; exit 1; }
endef
$(foreach name,$(NETLIST_NAMES),$(eval $(call netlist_rule,$(name))))

# Hold that the timing views ask for at the input ports, a generated table of the integration notes
INPUT_HOLD_TABLE := doc/input_hold_table.rst

.PHONY: input-hold-table
input-hold-table:
	python3 scripts/input_hold_table.py --views $(VIEWS_DIR) $(INPUT_HOLD_TABLE)

# Copy the small text views of the release into views/, to be committed
committed-views: $(COMMITTED_VIEWS)
	@mkdir -p views
	cp $(COMMITTED_VIEWS) views/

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
.PHONY: xcheck ci ci-function ci-change mutant-proofs
# XCHECK_PLUSARGS=+skip_cfg_reset is the bad input on which the check must fail
XCHECK_PLUSARGS ?=
xcheck:
	tools/xcheck.sh rtl/files.f $(XCHECK_PLUSARGS)

# Testbench, coverage and mutants on the RTL
ci-function:
	signoff run signoff/$(DESIGN).toml -D source_dir=. --only lock,design,bench,coverage,mutants -j $(THREADS) --out build/signoff-function

# Testbench of release 2.2 on its RTL copy: the change's model, cases and RTL patched after release
# 2.1's, at the requirements' 7.52 ns
ci-change:
	$(MAKE) --no-print-directory release-2.2-source
	signoff run signoff/$(DESIGN)_2_2.toml --only lock,design,bench -j $(THREADS) --out build/signoff-change

# Formal runs behind the equivalence of control mutants 100 and 106 (run record, Mutants), on the RTL
# of MUTANT_RTL_DIR
MUTANT_RTL_DIR ?= rtl
mutant-proofs:
	tests/formal/run_mutant_proofs.sh $(MUTANT_RTL_DIR) build/mutant-proofs

# Continuous integration, as the README's test command
ci: ci-function ci-change mutant-proofs xcheck early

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
