#!/bin/bash
# Own checks on planted faults
# Usage: tests/run_check_faults.sh FAULTS_DIR FINAL_NETLIST, after tests/plant_check_faults.py

set -uo pipefail
cd "$(dirname "$0")/.."

faults=$1
final_netlist=$2
missed=0
caught=0

# Run one check on a faulty copy, which must fail and print its verdict
expect_failure() {
    local name=$1 verdict=$2
    shift 2
    echo "running $* for $name"
    if make --no-print-directory CHECKS_DIR="$faults/$name" "$@" > "$faults/$name.log" 2>&1; then
        echo "MISSED  $name: the check passed"
        missed=$((missed + 1))
    elif grep -q "$verdict" "$faults/$name.log"; then
        echo "caught  $name: $(grep -m1 "$verdict" "$faults/$name.log")"
        caught=$((caught + 1))
    else
        echo "MISSED  $name: the check failed without '$verdict', see $faults/$name.log"
        missed=$((missed + 1))
    fi
}

expect_failure scan_cut_scan_in "SCAN TRACE FAIL" check-scan SCAN_NETLIST=$faults/scan_cut_scan_in.v
expect_failure scan_enable_low "SCAN SHIFT FAIL" check-scan SCAN_NETLIST=$faults/scan_enable_low.v
expect_failure scan_gate_closed "SCAN SHIFT FAIL" check-scan SCAN_NETLIST=$faults/scan_gate_closed.v
expect_failure scan_swapped_outputs "SCAN TRACE FAIL" check-scan SCAN_NETLIST=$faults/scan_swapped_outputs.v
expect_failure scan_enable_from_mode "SCAN CAPTURE FAIL" check-scan SCAN_NETLIST=$faults/scan_enable_from_mode.v
expect_failure scan_gate_from_mode "SCAN CAPTURE FAIL" check-scan SCAN_NETLIST=$faults/scan_gate_from_mode.v
expect_failure setpoint_crossed "SETPOINT FAIL" check-setpoint SETPOINT_LAYOUT=$faults/setpoint_crossed.v
expect_failure setpoint_extra_load "SETPOINT FAIL" check-setpoint SETPOINT_LAYOUT=$faults/setpoint_extra_load.v
expect_failure setpoint_reset_gate "SETPOINT FAIL" check-setpoint SETPOINT_LAYOUT=$faults/setpoint_reset_gate.v
expect_failure top_metal2_box "TOP METAL FAIL" check-top-metal TOP_METAL_GDS=$faults/top_metal2_box.gds
expect_failure missing_strap "TOP METAL FAIL" check-top-metal TOP_METAL_GDS=$faults/missing_strap.gds \
    TOP_METAL_DEF=$faults/missing_strap.def

# Hold the configuration reset inactive, so that reg_ack stays unknown after reset
expect_failure xcheck_no_cfg_reset "XCHECK FAIL" xcheck XCHECK_PLUSARGS=+skip_cfg_reset

# Count the fill of the final netlist as synthesized cells, so that the core looks too small
expect_failure utilization_netlist "check_floorplan: 1 checks failed" check-utilization UTILIZATION_NETLIST=$final_netlist

if [ "$missed" -gt 0 ]; then
    echo "CHECK FAULTS FAIL: $missed of $((missed + caught)) faults missed"
    exit 1
fi
echo "CHECK FAULTS PASS: all $caught faults caught"
