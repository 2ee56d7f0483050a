#!/bin/bash
# Change lists of tests/cases with the outcome each must have
# Usage: tests/run_eco_cases.sh ECO_ROOT

set -uo pipefail
cd "$(dirname "$0")/.."

root=$1
mkdir -p "$root"
failures=0
passes=0

# Run one make target, which must end as expected, and keep its log
expect() {
    local name=$1 expected=$2 verdict=$3
    shift 3
    local log="$root/$name.log"
    echo "running make $* for $name, expected to $expected"
    if make --no-print-directory "$@" > "$log" 2>&1; then
        got=pass
    else
        got=fail
    fi
    if [ "$got" = "$expected" ] && grep -q "$verdict" "$log"; then
        echo "ECO TEST PASS  $name: $(grep -m1 "$verdict" "$log")"
        passes=$((passes + 1))
    else
        echo "ECO TEST FAIL  $name: the target ended as $got without '$verdict' expected, see $log"
        failures=$((failures + 1))
    fi
}

# REVISION to 0x0102 by metal alone, and the wrong RTL against its netlist
expect revision_0102_change pass "saved stage 13_eco" eco ECO_CASE=revision_0102
expect revision_0102_wrong_rtl fail "Verdict: NOT-EQUIVALENT" \
    eco-equivalence ECO_CASE=revision_0102 "ECO_PARAMETERS=REVISION=16'h0101"
expect revision_0102_checks pass "ECO CHECKS PASS" eco-checks ECO_CASE=revision_0102

# Every bit of REVISION moved
expect revision_fefe_change pass "saved stage 13_eco" eco ECO_CASE=revision_fefe
expect revision_fefe_checks pass "ECO CHECKS PASS" eco-checks ECO_CASE=revision_fefe

# Two spare inverters in series on one load: new nets, spares taken and pins moved, no change of function
expect spare_inverters_change pass "saved stage 13_eco" eco ECO_CASE=spare_inverters
expect spare_inverters_checks pass "ECO CHECKS PASS" eco-checks ECO_CASE=spare_inverters

# One spare inverter on the same load, which the RTL of the release does not have
expect spare_single_inverter_change pass "saved stage 13_eco" eco ECO_CASE=spare_single_inverter
expect spare_single_inverter_equivalence fail "Found difference" eco-equivalence ECO_CASE=spare_single_inverter

# An added cell: refused in the metal-only mode, and seen by the base layer check otherwise
expect add_cell_metal fail "FLOW FAIL: .*adding a cell changes the base layers" eco ECO_CASE=add_cell
expect add_cell_all_layers pass "saved stage 13_eco" eco ECO_CASE=add_cell ECO_MODE=all_layers
expect add_cell_base_layers fail "BASE LAYERS FAIL" eco-base-layers ECO_CASE=add_cell ECO_MODE=all_layers

echo "eco tests: $passes as expected, $failures not"
if [ "$failures" -gt 0 ]; then
    echo "ECO TESTS FAIL"
    exit 1
fi
echo "ECO TESTS PASS"
