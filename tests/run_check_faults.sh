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
expect_failure setpoint_scan_bypass "SETPOINT FAIL" check-setpoint SETPOINT_LAYOUT=$faults/setpoint_scan_bypass.v
expect_failure setpoint_scan_out_stage "SETPOINT FAIL" check-setpoint SETPOINT_LAYOUT=$faults/setpoint_scan_out_stage.v
expect_failure top_metal2_box "TOP METAL FAIL" check-top-metal TOP_METAL_GDS=$faults/top_metal2_box.gds
expect_failure missing_strap "TOP METAL FAIL" check-top-metal TOP_METAL_GDS=$faults/missing_strap.gds \
    TOP_METAL_DEF=$faults/missing_strap.def
expect_failure end_strap "without a strap" check-top-metal TOP_METAL_GDS=$faults/end_strap.gds \
    TOP_METAL_DEF=$faults/end_strap.def

expect_failure models_arc_removed "MODELS FAIL" check-models MODEL_VIEWS=$faults/models_arc_removed
expect_failure models_delay_changed "MODELS FAIL" check-models MODEL_VIEWS=$faults/models_delay_changed

# Hold the configuration reset inactive, so that reg_ack stays unknown after reset
expect_failure xcheck_no_cfg_reset "XCHECK FAIL" xcheck XCHECK_PLUSARGS=+skip_cfg_reset

# Count the fill of the final netlist as synthesized cells, so that the core looks too small
expect_failure utilization_netlist "FAIL  starting utilization" check-utilization UTILIZATION_NETLIST=$final_netlist

# Stretch the die, so that the outline has neither its ratio nor its frozen size
expect_failure stretched_die "FAIL  die is" check-utilization UTILIZATION_DEF=$faults/stretched_die.def

# Move err_valid to the east edge, which holds no error pin in either outline
expect_failure pin_wrong_edge "FAIL  every signal pin on its edge" check-utilization \
    UTILIZATION_DEF=$faults/pin_wrong_edge.def

# A revision bit without its tie cell, a spare that is not fixed, and two clusters out of place
expect_failure revision_folded "FAIL  revision bits" check-utilization UTILIZATION_DEF=$faults/revision_folded.def
expect_failure spare_unfixed "FAIL  spare cells fixed" check-utilization UTILIZATION_DEF=$faults/spare_unfixed.def
expect_failure spare_reach "FAIL  every row site within" check-utilization UTILIZATION_DEF=$faults/spare_reach.def

# The LEF abstract, on copies of the final one with the obstruction over the whole outline
if make --no-print-directory CHECKS_DIR="$faults/abstract_covered" check-abstract \
        ABSTRACT_LEF=$faults/abstract_covered.lef > "$faults/abstract_covered.log" 2>&1; then
    echo "passed  abstract_covered, the copy that the abstract faults start from"
else
    echo "MISSED  abstract_covered: the copy without a fault fails, see $faults/abstract_covered.log"
    missed=$((missed + 1))
fi
# Each copy holds one fault, so its verdict must name that kind alone
for fault in moved_pin:"pin position" wrong_layer:"pin layer" missing_pin:"pin set" outline:"outline" \
        no_metal4:"obstruction" hole:"obstruction" top_metal2:"top metal" supply_strap:"supply"; do
    name=abstract_${fault%%:*}
    expect_failure $name "ABSTRACT FAIL: ${fault#*:} [0-9]*\$" check-abstract ABSTRACT_LEF=$faults/$name.lef
done
expect_failure abstract_wrong_edge "ABSTRACT FAIL: pin edge [0-9]*\$" check-abstract \
    ABSTRACT_LEF=$faults/abstract_wrong_edge.lef ABSTRACT_DEF=$faults/abstract_wrong_edge.def

# The setpoint pin order, which the generator checks itself
for name in pin_order_swapped pin_order_offset; do
    expect_failure $name "PIN ORDER FAIL" pin-order PIN_ORDER_DEF=$faults/$name.def PIN_ORDER_CSV=$faults/$name.csv \
        PIN_ORDER_RST=$faults/$name.rst
done

if [ "$missed" -gt 0 ]; then
    echo "CHECK FAULTS FAIL: $missed of $((missed + caught)) faults missed"
    exit 1
fi
echo "CHECK FAULTS PASS: all $caught faults caught"
