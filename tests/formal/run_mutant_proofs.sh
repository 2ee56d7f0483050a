#!/bin/bash
# Formal runs behind the equivalence of two control mutants (run record, Mutants)
# Usage: tests/formal/run_mutant_proofs.sh RTL_DIR WORK_DIR
#
# Mutant 100 holds the stall term of the enable of u_post.g_input[2].u_gate_square_input at 1, and
# mutant 106 holds bit 2 of u_seq.check_issue_left_q at 1. Each harness puts the registers in which the
# mutant differs beside an unchanged copy of the RTL of RTL_DIR, loaded as the mutant loads them, and
# checks that they agree wherever the RTL reads them. The induction runs must pass; the runs that
# drop the rule that the RTL asserts, ask whether the registers can differ at all, or model a worse
# mutant must fail, so that the proofs are seen not to be vacuous.

set -uo pipefail
here=$(cd "$(dirname "$0")" && pwd)
rtl=$(cd "$1" && pwd)
work=$2
rm -rf "$work" && mkdir -p "$work"
failures=0
passes=0

# Check that the RTL still holds the lines from which each harness models its mutant by hand
if ! grep -A 2 "sea_clock_gate u_gate_square_input (" "$rtl/sea_post.sv" | grep -q "\.enable    (~stall_post & sums_ready),"; then
    echo "MUTANT PROOFS FAIL: the enable of u_gate_square_input in $rtl/sea_post.sv is not the one that mutant 100 changes"
    exit 1
fi
if ! grep -q "assign check_request = (swap_state_q == SWAP_CHECK) & (check_issue_left_q != 9'd0);" "$rtl/sea_seq.sv"; then
    echo "MUTANT PROOFS FAIL: check_request in $rtl/sea_seq.sv is not the one that mutant 106 changes"
    exit 1
fi

# The src attribute of the lane step assertion in this copy of sea_post.sv, which mutant 100's
# harness takes as an assumption
line=$(grep -n "assert ((rst_n !== 1'b1) || !(sums_ready && lane_busy_q" "$rtl/sea_post.sv" | cut -d: -f1)
if [ -z "$line" ]; then
    echo "MUTANT PROOFS FAIL: no lane step assertion in $rtl/sea_post.sv"
    exit 1
fi
source_range="sea_post.sv:${line}.5-$((line + 2)).29"
echo "mutant proofs: lane step assertion at $source_range"

prepare() {
    local name=$1
    mkdir -p "$work/$name"
    cp "$here/$name"/*.sv "$work/$name/"
    sed -e "s#^RTL_DIR/#$rtl/#" -e "s#^COMMON_DIR/#$here/common/#" \
        -e "s#LANE_STEP_RULE#$source_range#g" "$here/$name"/*.sby > "$work/$name/proof.sby"
}

# Run one task, which must end as expected
expect() {
    local name=$1 task=$2 expected=$3
    (cd "$work/$name" && timeout 600 sby -f proof.sby "$task" > "$task.log" 2>&1)
    local got
    if grep -q "DONE (PASS, rc=0)" "$work/$name/$task.log"; then
        got=pass
    elif grep -q "DONE (FAIL, rc=2)" "$work/$name/$task.log"; then
        got=fail
    else
        got=error
    fi
    if [ "$got" = "$expected" ]; then
        echo "MUTANT PROOF RUN AS EXPECTED  $name $task: $got"
        passes=$((passes + 1))
    else
        echo "MUTANT PROOF RUN NOT AS EXPECTED  $name $task: $got, expected $expected (see $work/$name/$task.log)"
        failures=$((failures + 1))
    fi
}

prepare mutant_100
prepare mutant_106
expect mutant_100 induction pass
expect mutant_100 induction_z3 pass
expect mutant_100 no_rule fail
expect mutant_100 reach_differ fail
expect mutant_100 reach_read fail
expect mutant_106 induction pass
expect mutant_106 induction_z3 pass
expect mutant_106 bad_mutant fail
echo "mutant proofs: $passes runs as expected, $failures not"
if [ "$failures" -gt 0 ]; then
    echo "MUTANT PROOFS FAIL"
    exit 1
fi
echo "MUTANT PROOFS PASS"
