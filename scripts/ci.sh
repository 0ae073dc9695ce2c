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

# Synthesis through global placement, then the equivalence of its netlist
step flow      make ci-flow
step equiv     make equiv EQUIV_NETLIST=$build/global/swiftlet_dpe.v

# Constraints and taps on the placed layout
step early     make early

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
