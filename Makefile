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

# Kit files whose digests a release manifest records
KIT_FILES = $(KIT_TECH_LEF) $(KIT_CELL_LEF) $(KIT_SRAM_LEFS) $(KIT_SLOW_LIBS) $(KIT_FAST_LIBS) $(KIT_CELL_GDS) $(KIT_SRAM_GDS) \
    $(KIT_LAYER_TECH) $(KIT_LAYER_MAP) $(FLOW_HOME)/platforms/ihp-sg13g2/IHP_rcx_patterns.rules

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

# Synthesis
$(SYNTH_DIR)/inputs.hash: $(RTL_FILES) $(FUNCTION_SDC) tools/synth.tcl $(KIT_TECH_LEF) FORCE
	$(hash_inputs)

$(NETLIST): $(SYNTH_DIR)/inputs.hash
	@mkdir -p $(SYNTH_DIR)
	$(call run_synthesis,$(SYNTH_DIR),$(FUNCTION_SDC),$(RTL_FILES),$(SYNTH_DIR)/synth.log)

synth: $(NETLIST)

# Layout stages, each from the database of the one before
$(FLOW_DIR)/1_floorplan.hash: $(NETLIST) $(FUNCTION_SDC) flow/1_floorplan.tcl $(FLOW_COMMON) $(KIT_TECH_LEF) $(FLOW_SRAM_SLOW_LIBS) FORCE
	$(hash_inputs)

define stage_rule
$(FLOW_DIR)/$(2).hash: $(FLOW_DIR)/$(1).odb $(FUNCTION_SDC) flow/$(2).tcl $(FLOW_COMMON) FORCE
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
VIEWS += $(foreach mode,$(VIEW_MODES),$(VIEWS_DIR)/$(DESIGN)_$(mode).sdc)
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
define view_mode_rule
$(VIEWS_DIR)/$(DESIGN)_$(1).sdc: $(VIEW_SDC_$(1)) $(FINAL_DB) $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/$(DESIGN)_$(corner).spef) flow/write_view_sdc.tcl $(FLOW_COMMON)
	VIEWS_DIR=$(VIEWS_DIR) FINAL_DB=$(FINAL_DB) VIEW_MODE=$(1) VIEW_MODE_SDC=$(VIEW_SDC_$(1)) \
	    $$(call run_layout,flow/write_view_sdc.tcl,$(VIEW_WORK)/write_view_sdc_$(1).log)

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
ECO_ROOT := build/eco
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
eco-timing:
	signoff run signoff/$(DESIGN).toml --only $(ECO_SIGNOFF_CHECKS) -D flow_dir=$(ECO_DIR) -D layout=13_eco \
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
	tests/run_eco_cases.sh $(ECO_ROOT)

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

.PHONY: pin-order
pin-order:
	python3 scripts/write_pin_order.py $(PIN_ORDER_DEF) $(PIN_ORDER_CSV) $(PIN_ORDER_RST)

# Whole sign-off from a clean build, then the project's own checks, the change list tests and the
# metal-only change of release 1.2 with its own sign-off
# Every part runs even when an earlier one fails, and the target fails if any did.
SIGNOFF_DIR ?= build/signoff-full
SIGNOFF_CORES ?= 6
# --record writes the run's figures to runs/signoff.csv
SIGNOFF_FLAGS ?=

signoff:
	$(MAKE) clean-flow
	$(MAKE) gds
	$(MAKE) views
	status=0; \
	signoff run signoff/$(DESIGN).toml -D flow_dir=$(FLOW_DIR) -D synth_dir=$(SYNTH_DIR) \
	    --out $(SIGNOFF_DIR) -j $(SIGNOFF_CORES) $(SIGNOFF_FLAGS) || status=1; \
	$(MAKE) ci-flow || status=1; \
	$(MAKE) own-checks || status=1; \
	$(MAKE) xcheck || status=1; \
	$(MAKE) eco-tests || status=1; \
	$(MAKE) release-1.2-build || status=1; \
	exit $$status

# Release 1.2 from a clean checkout and an empty build folder
# Release 1.2 is a metal-only change on the release 1.1 layout. The release 1.1 commit is rebuilt
# by its own Makefile in a folder of its own and held to the release 1.1 manifest, and only then
# does the change list touch its routed database. The RTL and testbench of the change are this
# checkout's, with eco/release_1_2.patch applied to a copy. This checkout's RTL adds only assertions
# to the release 1.1 RTL, and the change's equivalence proofs hold the changed layout to it.
# RELEASE_FLAGS=--record also writes the run's figures to runs/signoff.csv.
RELEASE_FLAGS ?=
RELEASE_1_1_COMMIT := 84ef065cb6cc8b1768f0eaad35896739268e055b
RELEASE_1_1_MANIFEST := views/manifest_1.1.txt
BASE_THREADS := 8
R12_DIR := build/release-1.2
R12_BASE := $(R12_DIR)/base
R12_BASE_FLOW := $(R12_BASE)/build/flow
R12_BASE_VIEWS := $(R12_BASE)/build/views
R12_SOURCE := $(R12_DIR)/source
R12_SYNTH := $(R12_DIR)/synth
R12_ECO := $(R12_DIR)/eco
R12_VIEWS := $(R12_DIR)/views
R12_CHECKS := $(R12_DIR)/checks
R12_SIGNOFF := $(R12_DIR)/signoff
R12_CHANGES := eco/release_1_2.txt
R12_PATCH := eco/release_1_2.patch
R12_RTL_FILES := $(addprefix $(R12_SOURCE)/,$(RTL_FILES))
R12_BASE_LIBS := $(firstword $(KIT_SLOW_LIBS)) $(foreach sram,$(SRAMS),$(R12_BASE_FLOW)/lib/$(sram)_slow_1p08V_125C.lib)
R12_RELEASE_VIEWS := $(subst $(VIEWS_DIR)/,$(R12_VIEWS)/,$(VIEWS))
COMMITTED_VIEWS := $(filter %.lef %.lib %.sdc %.csv,$(subst $(VIEWS_DIR)/,$(R12_VIEWS)/,$(VIEWS)))

# The layout of the change, for the views and the own checks
# FLOW_DIR names a folder with nothing to build, so that no stage rule can touch the base.
R12_LAYOUT := FLOW_DIR=$(R12_DIR)/flow FLOW_SLOW_LIBS="$(R12_BASE_LIBS)" SYNTH_DIR=$(R12_SYNTH) \
    FINAL_DB=$(R12_ECO)/13_eco.odb ROUTED_DEF=$(R12_ECO)/13_eco.def FINAL_GDS=$(R12_ECO)/$(DESIGN).gds \
    FINAL_NETLIST=$(R12_ECO)/13_eco.v VIEWS_DIR=$(R12_VIEWS) THREADS=$(BASE_THREADS)

.PHONY: release release-1.2 release-1.2-build release-1.2-base release-1.2-source release-1.2-synth release-1.2-eco release-1.2-views
.PHONY: release-1.2-checks release-1.2-faults committed-views
release: release-1.2

release-1.2:
	@test -z "$$(git status --porcelain)" || { echo "RELEASE FAIL: the checkout has changes"; exit 1; }
	mkdir -p build && chmod -R u+w build/.
	find build/ -mindepth 1 -delete
	status=0; \
	$(MAKE) release-1.2-build || status=1; \
	python3 scripts/write_manifest.py $(R12_SIGNOFF)/report.json $(R12_VIEWS)/manifest.txt $(R12_RELEASE_VIEWS) \
	    --kit $(KIT_FILES) || status=1; \
	if [ $$status -ne 0 ]; then echo "RELEASE FAIL"; exit 1; fi; \
	echo "RELEASE PASS: release 1.2 views and manifest in $(R12_VIEWS)"

# Build and sign off the change, then run its own checks, each run even when the other fails
release-1.2-build:
	$(MAKE) release-1.2-base
	$(MAKE) release-1.2-source
	$(MAKE) release-1.2-synth
	$(MAKE) release-1.2-eco
	$(MAKE) release-1.2-views
	status=0; \
	signoff run signoff/$(DESIGN)_1_2.toml --out $(R12_SIGNOFF) -j $(SIGNOFF_CORES) $(RELEASE_FLAGS) || status=1; \
	$(MAKE) release-1.2-checks || status=1; \
	exit $$status

# Rebuild release 1.1 from its commit, in a clean environment, and prove it against its manifest
release-1.2-base:
	if [ -d $(R12_BASE) ]; then chmod -R u+w $(R12_BASE); fi
	rm -rf $(R12_BASE) && mkdir -p $(R12_BASE)
	git archive $(RELEASE_1_1_COMMIT) | tar -x -C $(R12_BASE)
	cd $(R12_BASE) && env -i PATH="$$PATH" HOME="$$HOME" make --no-print-directory gds views THREADS=$(BASE_THREADS) \
	    PDK_ROOT=$(PDK_ROOT) FLOW_HOME=$(FLOW_HOME) 2>&1 | tee ../base.log
	python3 scripts/check_manifest.py $(RELEASE_1_1_MANIFEST) $(R12_BASE_VIEWS) $(RELEASE_1_1_COMMIT) 2>&1 \
	    | tee $(R12_DIR)/base_manifest.log
	chmod -R a-w $(R12_BASE)/build

# Copy the RTL and the testbench, and apply the change's patch
release-1.2-source:
	rm -rf $(R12_SOURCE) && mkdir -p $(R12_SOURCE)
	cp -r rtl $(R12_SOURCE)/rtl
	cp -r tb $(R12_SOURCE)/tb
	patch -d $(R12_SOURCE) -p1 --no-backup-if-mismatch < $(R12_PATCH)
	python3 scripts/write_change_design.py design.json $(R12_SOURCE)

release-1.2-synth:
	rm -rf $(R12_SYNTH) && mkdir -p $(R12_SYNTH)
	$(call run_synthesis,$(R12_SYNTH),$(FUNCTION_SDC),$(R12_RTL_FILES),$(R12_SYNTH)/synth.log)

# Apply the change list to the rebuilt release 1.1 database
release-1.2-eco:
	rm -rf $(R12_ECO) && mkdir -p $(R12_ECO)
	FLOW_DIR=$(R12_BASE_FLOW) FLOW_SLOW_LIBS="$(R12_BASE_LIBS)" THREADS=$(BASE_THREADS) ECO_CHANGES=$(R12_CHANGES) \
	    ECO_DIR=$(R12_ECO) ECO_MODE=metal $(call run_layout,flow/13_eco.tcl,$(R12_ECO)/13_eco.log)

release-1.2-views:
	$(MAKE) views $(R12_LAYOUT)

# Own checks of the change, each run even when another fails
# The base layer check compares the GDS with the rebuilt release 1.1 GDS. The scan enable report
# reads each layout with its own final extraction, and must fail on the base with the far leaf net's
# pins. On the change it must also pass with the parasitics of the views, which carry the
# sign-off's slow-corner capacitance, and every pin must arrive within the 1.88 ns that the rest of
# the tree took in release 1.1. The abstract, the pin
# order, the scan chains and both hand-off constraints must equal those of release 1.1, which the
# chip team keeps. The input hold table of the integration notes is written anew from the views.
R12_BASE_SCAN_ENABLE_MISS := FLOW FAIL: 2 scan enable pins have an edge over 0.5 ns: {u_history.g_bank[1].u_gate_square_y.u_cell/SCE}
R12_BASE_SCAN_ENABLE_PIN := {u_mac.g_bank[0].g_axis[1].operand_error_q[1]
R12_SCAN_ENABLE_LATEST_NS := 1.88
R12_KEPT_VIEWS := $(DESIGN).lef $(DESIGN)_setpoint_pins.csv $(DESIGN)_scan_chains.csv $(DESIGN)_func.sdc $(DESIGN)_shift.sdc

release-1.2-checks:
	@failed=""; \
	$(MAKE) --no-print-directory own-checks $(R12_LAYOUT) CHECKS_DIR=$(R12_CHECKS) \
	    UTILIZATION_NETLIST=$(R12_BASE)/build/synth/$(DESIGN).v || failed="$$failed own-checks"; \
	klayout -zz -r scripts/compare_base_layers.py -rd base_gds=$(R12_BASE_FLOW)/$(DESIGN).gds \
	    -rd changed_gds=$(R12_ECO)/$(DESIGN).gds -rd tech_lef=$(KIT_TECH_LEF) -rd layer_map=$(KIT_LAYER_MAP) \
	    -rd report=$(R12_CHECKS)/base_layers.rpt 2>&1 | tee $(R12_CHECKS)/base_layers.log || failed="$$failed base-layers"; \
	$(MAKE) --no-print-directory eco-equivalence ECO_DIR=$(R12_ECO) ECO_CHANGES=$(R12_CHANGES) ECO_PARAMETERS= \
	    SYNTH_DIR=$(R12_SYNTH) RTL_FILES="$(R12_RTL_FILES)" || failed="$$failed equivalence"; \
	$(MAKE) --no-print-directory scan-enable-report $(R12_LAYOUT) SCAN_ENABLE_DB=$(R12_BASE_FLOW)/12_finish.odb \
	    SCAN_ENABLE_SPEF=$(R12_BASE_FLOW)/12_finish.spef SCAN_ENABLE_LOG=$(R12_CHECKS)/scan_enable_base.log; \
	grep -F "$(R12_BASE_SCAN_ENABLE_MISS)" $(R12_CHECKS)/scan_enable_base.log | grep -qF "$(R12_BASE_SCAN_ENABLE_PIN)" \
	    && echo "scan enable report fails on the release 1.1 base, as it must" || failed="$$failed scan-enable-base"; \
	$(MAKE) --no-print-directory scan-enable-report $(R12_LAYOUT) SCAN_ENABLE_DB=$(R12_ECO)/13_eco.odb \
	    SCAN_ENABLE_SPEF=$(R12_ECO)/13_eco.spef SCAN_ENABLE_MAX_INSERTION_NS=$(R12_SCAN_ENABLE_LATEST_NS) \
	    SCAN_ENABLE_LOG=$(R12_CHECKS)/scan_enable.log || failed="$$failed scan-enable"; \
	$(MAKE) --no-print-directory scan-enable-report $(R12_LAYOUT) SCAN_ENABLE_DB=$(R12_ECO)/13_eco.odb \
	    SCAN_ENABLE_SPEF=$(R12_VIEWS)/$(DESIGN)_slow.spef SCAN_ENABLE_LOG=$(R12_CHECKS)/scan_enable_signoff_rc.log \
	    || failed="$$failed scan-enable-signoff-rc"; \
	tools/xcheck.sh $(R12_SOURCE)/files.f || failed="$$failed xcheck"; \
	for view in $(R12_KEPT_VIEWS); do \
	    if cmp -s $(R12_VIEWS)/$$view $(R12_BASE_VIEWS)/$$view; then echo "$$view equal to release 1.1"; \
	    else echo "$$view differs from release 1.1"; failed="$$failed $$view"; fi; \
	done; \
	diff -r constraints $(R12_BASE)/constraints && echo "constraints equal to release 1.1" || failed="$$failed constraints"; \
	python3 scripts/input_hold_table.py --views $(R12_VIEWS) $(INPUT_HOLD_TABLE) || failed="$$failed input-hold"; \
	if [ -n "$$failed" ]; then echo "RELEASE 1.2 CHECKS FAIL:$$failed"; exit 1; fi; \
	echo "RELEASE 1.2 CHECKS PASS"

# Hold that the timing views ask for at the input ports, a generated table of the integration notes
INPUT_HOLD_TABLE := doc/input_hold_table.rst

.PHONY: input-hold-table
input-hold-table:
	python3 scripts/input_hold_table.py --views $(VIEWS_DIR) $(INPUT_HOLD_TABLE)

# Plant faults in copies of the release 1.2 views, and see every own check fail on them
release-1.2-faults:
	$(MAKE) own-checks-faults $(R12_LAYOUT) CHECKS_DIR=$(R12_CHECKS)

# Layout picture of release 1.2, drawn from the GDS of its views with nothing built first
.PHONY: release-1.2-picture
release-1.2-picture:
	klayout -zz -r flow/layout_image.py -rd gds_file=$(R12_VIEWS)/$(DESIGN).gds -rd image_file=runs/layout.png -rd width=900 \
	    -rd layer_file=$(FLOW_HOME)/platforms/ihp-sg13g2/sg13g2.lyp

# Copy the small text views of the release into views/, to be committed
committed-views: $(COMMITTED_VIEWS)
	@mkdir -p views
	cp $(COMMITTED_VIEWS) views/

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
FINAL_NETLIST ?= $(FLOW_DIR)/12_finish.v
SCAN_NETLIST ?= $(if $(wildcard $(FINAL_NETLIST)),$(FINAL_NETLIST),$(FLOW_DIR)/7_scan_stitch.v)
SETPOINT_LAYOUT ?= $(ROUTED_DEF)
TOP_METAL_GDS ?= $(FINAL_GDS)
TOP_METAL_DEF ?= $(ROUTED_DEF)
UTILIZATION_DEF ?= $(ROUTED_DEF)
UTILIZATION_NETLIST ?= $(NETLIST)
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
	NETLIST=$(UTILIZATION_NETLIST) CHECK_DEF=$(UTILIZATION_DEF) \
	    openroad -exit -no_init -threads $(CHECK_THREADS) scripts/check_floorplan.tcl 2>&1 | tee $(CHECKS_DIR)/utilization.log

# Timing views against flat timing of the same layout, each interface group at each corner and mode
# The flat runs read the netlist, parasitics and LEF of VIEWS_DIR. MODEL_VIEWS holds the Liberty
# views and hand-off constraints under judgment. MODELS_CSV=runs/timing_models.csv records a run.
MODEL_VIEWS ?= $(VIEWS_DIR)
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
time-handoff_%: TIMING_CONSTRAINTS = $(MODEL_VIEWS)/$(DESIGN)_$(time_mode).sdc
time-model_%: TIMING_FILES = TIMING_KIND=wrapper TIMING_NETLIST=$(MODELS_DIR)/wrapper.v TIMING_TOP=$(DESIGN)_wrapper \
    TIMING_MODEL_CELL=$(DESIGN) TIMING_LEFS="$(KIT_TECH_LEF) $(VIEWS_DIR)/$(DESIGN).lef" \
    TIMING_LIBS="$(firstword $(VIEW_LIBS_$(time_corner))) $(MODEL_VIEWS)/$(DESIGN)_$(time_corner)_$(time_mode).lib"
time-model_%: TIMING_CONSTRAINTS = $(MODEL_VIEWS)/$(DESIGN)_$(time_mode).sdc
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
