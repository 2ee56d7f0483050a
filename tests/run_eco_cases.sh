#!/bin/bash
# Change lists of tests/cases with the outcome each must have
# Usage: tests/run_eco_cases.sh ECO_ROOT BASE_REVISION
# BASE_REVISION is the REVISION of the routed database that the lists change, in hex: 0300 for
# this checkout's build, 0201 for release 2.1's and 0101 for release 1.1's. ECO_MAKEFILE names the
# makefile of the targets, Makefile by default.

set -uo pipefail
cd "$(dirname "$0")/.."

root=$1
base=${2:-}
case "$base" in
    0101) next=0102; flipped=fefe ;;
    0201) next=0202; flipped=fdfe ;;
    0300) next=0301; flipped=fcff ;;
    *) echo "ECO TESTS FAIL: no change lists for a base REVISION of '$base'"; exit 1 ;;
esac
mkdir -p "$root"
# The outline of the routed database, which decides the outcome of the spare flip-flop changes
outline=${SEA_OUTLINE:-west_east}
# The far spares of eco_spare_flip_flops_far on the derivative: a setup miss at the slow corner on a
# path that ends at the input stage or at a taken spare flip-flop
spare_far_path='fail setup/func/slow_1p08V_125C: -[0-9.]* ns (at least 0), .* to \(u_input\.\|spare_c0r0_sdfrbp_1_[01]\)'
make_command=(make --no-print-directory -f "${ECO_MAKEFILE:-Makefile}")
failures=0
passes=0

# Run one make target, which must end as expected, and keep its log
expect() {
    local name=$1 expected=$2 verdict=$3
    shift 3
    local log="$root/$name.log"
    echo "running make $* for $name, expected to $expected"
    if "${make_command[@]}" "$@" > "$log" 2>&1; then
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

# A further line that the log of an expectation must hold; a miss counts against the tests
expect_in_log() {
    local name=$1 pattern=$2
    if grep -q -- "$pattern" "$root/$name.log"; then
        echo "ECO TEST PASS  $name names: $(grep -m1 -- "$pattern" "$root/$name.log")"
        passes=$((passes + 1))
    else
        echo "ECO TEST FAIL  $name: its log lacks '$pattern', see $root/$name.log"
        failures=$((failures + 1))
    fi
}

# Remove the databases of a case once its last target has ended: the layouts, netlists, parasitics
# and the equivalence inputs of ECO_ROOT/CASE_MODE for each mode given. Logs and reports stay.
release_databases() {
    local case=$1 mode dir
    shift
    for mode in "$@"; do
        dir="$root/${case}_$mode"
        [ -d "$dir" ] || continue
        find "$dir" -type f \( -name '*.odb' -o -name '*.def' -o -name '*.gds' -o -name '*.spef' -o -name '*.v' \) -delete
        rm -rf "$dir/equivalence/in"
        echo "removed the databases of ${case}_$mode, kept its logs and reports"
    done
}

# On the recovered outline's layout every expectation that rests on timing keeps a margin from zero: a change
# that must pass leaves the changed layout's worst setup and hold slack at least this far above it
# (Gladewater-SEA specification, Release 3.1: area recovery, Change tests)
slack_margin_ns=${ECO_SLACK_MARGIN_NS:-0.05}
expect_margin() {
    local name=$1 case=$2 expected=$3
    [ "$outline" = recovered ] || return 0
    local log="$root/${name}_margin.log"
    if python3 scripts/check_eco_slack.py "$root/${case}_metal/signoff/report.json" --expect "$expected" \
        --margin-ns "$slack_margin_ns" --name "$name" > "$log" 2>&1; then
        echo "ECO TEST PASS  $name margin: $(tail -1 "$log")"
        passes=$((passes + 1))
    else
        echo "ECO TEST FAIL  $name margin: $(tail -1 "$log")"
        failures=$((failures + 1))
    fi
}

# REVISION one up by metal alone, and the base's RTL against the changed netlist
echo "change lists for a base REVISION of 0x$base"
expect revision_${next}_change pass "saved stage 13_eco" eco ECO_CASE=revision_$next
expect revision_${next}_wrong_rtl fail "Verdict: NOT-EQUIVALENT" \
    eco-equivalence ECO_CASE=revision_$next "ECO_PARAMETERS=REVISION=16'h$base"
expect revision_${next}_checks pass "ECO CHECKS PASS" eco-checks ECO_CASE=revision_$next
expect_margin revision_${next}_checks revision_$next pass
release_databases revision_$next metal

# Every bit of REVISION moved
expect revision_${flipped}_change pass "saved stage 13_eco" eco ECO_CASE=revision_$flipped
expect revision_${flipped}_checks pass "ECO CHECKS PASS" eco-checks ECO_CASE=revision_$flipped
expect_margin revision_${flipped}_checks revision_$flipped pass
release_databases revision_$flipped metal

# Two spare inverters in series on one load: new nets, spares taken and pins moved, no change of function
expect spare_inverters_change pass "saved stage 13_eco" eco ECO_CASE=spare_inverters
expect spare_inverters_checks pass "ECO CHECKS PASS" eco-checks ECO_CASE=spare_inverters
expect_margin spare_inverters_checks spare_inverters pass
release_databases spare_inverters metal

# One spare inverter on the same load, which the RTL of the release does not have
# The check names no reset, so it ends without a proof here rather than with a trace.
expect spare_single_inverter_change pass "saved stage 13_eco" eco ECO_CASE=spare_single_inverter
expect spare_single_inverter_equivalence fail "Verdict: \(NOT-EQUIVALENT\|INCONCLUSIVE\)" eco-equivalence \
    ECO_CASE=spare_single_inverter
release_databases spare_single_inverter metal

# An added cell: refused in the metal-only mode, and seen by the base layer check otherwise
expect add_cell_metal fail "FLOW FAIL: .*adding a cell changes the base layers" eco ECO_CASE=add_cell
expect add_cell_all_layers pass "saved stage 13_eco" eco ECO_CASE=add_cell ECO_MODE=all_layers
expect add_cell_base_layers fail "BASE LAYERS FAIL" eco-base-layers ECO_CASE=add_cell ECO_MODE=all_layers
release_databases add_cell metal all_layers

# Cases written on the database of REVISION 0x0300: the spare flip-flops use the net names of its
# synthesis, and the open net was measured on its routing
if [ "$base" = 0300 ]; then
    # Two spare flip-flops that take over two registers, with the register match and with it swapped
    # The check names no reset, so a wrong match ends without a proof rather than with a trace.
    expect spare_flip_flops_change pass "saved stage 13_eco" eco ECO_CASE=spare_flip_flops
    # On the derivative the cluster stands about 760 um south of the input stage, and the change
    # passes there too, with its far spares costing the input stage most of its slack
    expect spare_flip_flops_checks pass "ECO CHECKS PASS" eco-checks ECO_CASE=spare_flip_flops
    expect_margin spare_flip_flops_checks spare_flip_flops pass
    expect spare_flip_flops_swapped_match fail "Verdict: \(NOT-EQUIVALENT\|INCONCLUSIVE\)" eco-equivalence \
        ECO_CASE=spare_flip_flops ECO_REGISTERS=tests/cases/eco_spare_flip_flops_swapped_registers.txt
    expect spare_flip_flops_no_match fail "REGISTER MATCH FAIL: .* names no register match" eco-equivalence \
        ECO_CASE=spare_flip_flops ECO_REGISTERS=
    release_databases spare_flip_flops metal

    if [ "$outline" = north_south ]; then
        # The same change drawn for the derivative's layout, on the cluster nearest its input stage
        expect spare_flip_flops_north_south_change pass "saved stage 13_eco" eco ECO_CASE=spare_flip_flops_north_south
        expect spare_flip_flops_north_south_checks pass "ECO CHECKS PASS" eco-checks ECO_CASE=spare_flip_flops_north_south
        release_databases spare_flip_flops_north_south metal

        # The same change on a cluster about 1,010 um south of the input stage: the base layers and
        # the equivalence pass, and the timing check must fail, on a setup path through a taken spare
        expect spare_flip_flops_far_change pass "saved stage 13_eco" eco ECO_CASE=spare_flip_flops_far
        expect spare_flip_flops_far_checks fail "ECO CHECKS FAIL (spare_flip_flops_far, metal): eco-timing$" \
            eco-checks ECO_CASE=spare_flip_flops_far
        expect_in_log spare_flip_flops_far_checks "$spare_far_path"
        release_databases spare_flip_flops_far metal
    fi

    # A long net with gate pins alone, which the router can cure only with a new diode, and the same
    # net with a spare diode at each end
    # On every outline's layout the router now cures this net with bridges alone (69.9% of the limit on
    # the derivative in the release 3.0 run at 08349c7, 96.4% on the recovered outline in its first
    # build, 78.3% on the frozen outline in make signoff at 841c53e), so the stage passes, and each
    # outline's own open net below takes the diode
    expect antenna_open_net pass "saved stage 13_eco" eco ECO_CASE=antenna_open_net
    release_databases antenna_open_net metal
    expect antenna_open_net_diodes pass "saved stage 13_eco" eco ECO_CASE=antenna_open_net_diodes
    release_databases antenna_open_net_diodes metal
    if [ "$outline" = west_east ]; then
        expect antenna_open_net_frozen fail "FLOW FAIL: routing changed instances in the metal-only mode" \
            eco ECO_CASE=antenna_open_net_frozen
        release_databases antenna_open_net_frozen metal
        expect antenna_open_net_frozen_diodes pass "saved stage 13_eco" eco ECO_CASE=antenna_open_net_frozen_diodes
        release_databases antenna_open_net_frozen_diodes metal
    fi
    if [ "$outline" = north_south ]; then
        expect antenna_open_net_north_south fail "FLOW FAIL: routing changed instances in the metal-only mode" \
            eco ECO_CASE=antenna_open_net_north_south
        release_databases antenna_open_net_north_south metal
        expect antenna_open_net_north_south_diodes pass "saved stage 13_eco" eco ECO_CASE=antenna_open_net_north_south_diodes
        release_databases antenna_open_net_north_south_diodes metal
    fi
    if [ "$outline" = recovered ]; then
        expect antenna_open_net_recovered fail "FLOW FAIL: routing changed instances in the metal-only mode" \
            eco ECO_CASE=antenna_open_net_recovered
        release_databases antenna_open_net_recovered metal
        expect antenna_open_net_recovered_diodes pass "saved stage 13_eco" eco ECO_CASE=antenna_open_net_recovered_diodes
        release_databases antenna_open_net_recovered_diodes metal
    fi
fi

echo "eco tests: $passes as expected, $failures not"
if [ "$failures" -gt 0 ]; then
    echo "ECO TESTS FAIL"
    exit 1
fi
echo "ECO TESTS PASS"
