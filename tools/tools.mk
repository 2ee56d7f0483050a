# Tool commands for each step

SYNTH_TOOL := gatesyn
LAYOUT_TOOL := laypnr
EQUIV_TOOL := eqcheck

comma := ,
space := $(subst ,, )

# Synthesis: $(1) output folder, $(2) SDC, $(3) RTL files, $(4) log
define run_synthesis
	$(SYNTH_TOOL) tools/synth.tcl $(1) $(2) $(3) 2>&1 | tee $(4)
endef

# One layout stage: $(1) script, $(2) log
# The stages source the hooks, which hold the settings that only this tool knows.
define run_layout
	LAYOUT_HOOKS=tools/layout_hooks.tcl $(LAYOUT_TOOL) -exit $(1) 2>&1 | tee $(2)
endef

# Reference for equivalence: $(1) output, $(2) RTL files, $(3) log, $(4) top parameters as NAME=VALUE
define run_reference
	$(SYNTH_TOOL) ref --top $(DESIGN) $(foreach library,$(KIT_SLOW_LIBS),--lib $(library)) \
	    $(foreach parameter,$(4),-G "$(parameter)") \
	    --remove-port scan_out --findings $(1).findings -o $(1) $(2) 2>&1 | tee $(3)
endef

# Equivalence job: $(1) working folder with its inputs in $(1)/in, $(2) log
# The checker refuses paths through a link, and build/ is one, so it runs in the resolved folder.
define run_equivalence
	sed -e 's|@THREADS@|$(THREADS)|' -e 's|@BUDGET@|$(EQUIV_BUDGET_S)|' \
	    -e "s|@LIBRARIES@|$(subst $(space),$(comma) ,$(foreach library,$(KIT_SLOW_LIBS),'$(library)'))|" \
	    tools/equivalence.yaml > $(1)/job.yaml
	cd "$$(realpath $(1))" && $(EQUIV_TOOL) --config job.yaml 2>&1 | tee $(abspath $(2))
endef

# Netlist copy without the scan outputs, which the reference lacks: $(1) input, $(2) output
define strip_scan_outputs
	sed -e '/^module $(DESIGN)/,/);/s/, *\<scan_out\>);/);/' -e '/^module $(DESIGN)/,/);/s/\<scan_out\>,\? *//' \
	    -e 's/^\( *\)output \(\[7:0\] \)\?scan_out;/\1wire \2scan_out;/' $(1) > $(2)
endef
