# Simulator commands of the project's own checks

KIT_CELL_MODELS := $(KIT)/sg13g2_stdcell/verilog/sg13g2_udp.v $(KIT)/sg13g2_stdcell/verilog/sg13g2_stdcell.v
KIT_SRAM_MODELS := $(KIT)/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v \
    $(foreach sram,$(SRAMS),$(KIT)/sg13g2_sram/verilog/$(sram).v)

# Scan shift through every chain: $(1) netlist, $(2) chain lengths as plusargs, $(3) log
# The kit's models run without their specify blocks, so the netlist shifts with zero delays.
define run_scan_shift
	poppy sim +define+FUNCTIONAL -nospecify --threads $(CHECK_THREADS) --top scan_shift_tb \
	    $(KIT_SRAM_MODELS) $(KIT_CELL_MODELS) $(1) tests/scan_shift_tb.sv -f $(2) 2>&1 | tee $(3)
endef

# Scan capture against a functional reference: $(1) netlist, $(2) folder of the traced scan_flops.svh,
# $(3) plusargs, $(4) log
define run_scan_capture
	poppy sim +define+FUNCTIONAL -nospecify --threads $(CHECK_THREADS) --top scan_capture_tb +incdir+$(2) \
	    $(KIT_SRAM_MODELS) $(KIT_CELL_MODELS) $(1) tests/scan_capture_tb.sv $(3) 2>&1 | tee $(4)
endef
