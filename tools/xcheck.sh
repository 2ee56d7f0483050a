#!/bin/bash
# Four-state reset check in Poppy
# Usage: tools/xcheck.sh [RTL file list [plusargs]], default rtl/files.f

set -euo pipefail
cd "$(dirname "$0")/.."

rtl_list=${1:-rtl/files.f}
shift || true
out_dir=build/xcheck
sram_models=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
cell_models=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
mkdir -p "$out_dir"

# Simulate the block in four states from power-up
echo "xcheck: $rtl_list in poppy, four states"
poppy sim +define+FUNCTIONAL --threads 4 --top sea_xcheck_tb \
    "$sram_models/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
    "$sram_models/RM_IHPSG13_1P_256x64_c2_bm_bist.v" \
    "$sram_models/RM_IHPSG13_1P_256x32_c2_bm_bist.v" \
    "$cell_models/sg13g2_udp.v" "$cell_models/sg13g2_stdcell.v" \
    -f "$rtl_list" tests/sea_xcheck_tb.sv "$@" 2>&1 | tee "$out_dir/xcheck.log"

# Pass only on the bench's own verdict
grep -q '^XCHECK PASS' "$out_dir/xcheck.log"
echo "xcheck: passed"
