#!/usr/bin/env bash
# ============================================================
# ci.sh    Integration checks run at every landing
# ============================================================
set -u

config=signoff/swiftlet_dpe.toml
build=build/swiftlet_dpe
passed=0
failed=0
failures=()

step() {
    local name=$1
    shift
    local start=$SECONDS
    echo "=== $name"
    if "$@"; then
        passed=$((passed + 1))
        echo "=== $name: pass in $((SECONDS - start)) s"
    else
        failed=$((failed + 1))
        failures+=("$name")
        echo "=== $name: FAIL in $((SECONDS - start)) s"
    fi
}

# Specification lock, design description, bench and mutants
step lock      signoff lock
step function  signoff run $config --only lock,design,bench,coverage,mutants --out $build/ci_function

# Every scene follows the run's seed in the sign-off simulator
step scene_seed make check-scene-seed

# Release 1.1: the patched bench, coverage and mutants on the patched RTL,
# and the mutants of the change itself
step sources_11  make sat-range-src
step function_11 signoff run signoff/swiftlet_dpe_sat_range.toml --only lock,design,bench,coverage,mutants,faults \
    --out build/swiftlet_dpe_sat_range/ci_function

# Zone order at the fusion units' inputs in every bench run of both
# releases, and the check's bad input
step zone_order_10 make check-zone-order
step zone_order_11 make check-zone-order RELEASE=1.1
step zone_order_bad_input make test-check-zone-order

# Synthesis through global placement, then the equivalence of its netlist
step flow      make ci-flow
step equiv     make equiv EQUIV_NETLIST=$build/global/swiftlet_dpe.v

# Constraints and taps on the placed layout
step early     make early

# Release 1.2, the 1.25 GHz grade: the bench at the grade's clocks, the
# flow through global placement with the 1.0 pins, the equivalence of its
# netlist, and constraints and taps on its placed layout
grade=build/swiftlet_dpe_1250
step design_12    make grade-design RELEASE=1.2
step function_12  env DPE_GRADE=1250 signoff run signoff/swiftlet_dpe_1250.toml --only lock,design,bench \
    --out $grade/ci_function
step flow_12      make ci-flow RELEASE=1.2
step equiv_12     make equiv RELEASE=1.2 EQUIV_NETLIST=$grade/global/swiftlet_dpe.v
step early_12     make early RELEASE=1.2
step floorplan_12 make check-floorplan RELEASE=1.2
step pins_12      make pins-match RELEASE=1.2 MATCH_DEF=$build/place/swiftlet_dpe.def \
    MATCH_THIS=$grade/place/swiftlet_dpe.def

# Floorplan and scan targets, and the check's own bad input
step floorplan make check-floorplan
step floorplan_bad_input make test-check-floorplan

# Scan shift through every chain, and the four-state reset check
step scan make check-scan SCAN_NETLIST=$build/global/swiftlet_dpe.v
step scan_bad_input make test-check-scan SCAN_NETLIST=$build/global/swiftlet_dpe.v
step reset make check-reset RESET_NETLISTS="$build/synth/swiftlet_dpe.synth.v $build/global/swiftlet_dpe.v"
step reset_bad_input make test-check-reset

# SLVT share of the synthesized netlist
step slvt make check-slvt
step slvt_bad_input make test-check-slvt

for name in "${failures[@]}"; do
    echo "failed: $name"
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
