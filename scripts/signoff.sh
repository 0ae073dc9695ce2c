#!/usr/bin/env bash
# ============================================================
# signoff.sh    Full build, sign-off and the project's checks
# ============================================================
set -u

config=signoff/swiftlet_dpe.toml
build=build/swiftlet_dpe
threads=${THREADS:-8}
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

# Layout from the RTL to GDS
step build make final THREADS=$threads

# The sign-off command on the final layout, and the worst paths of its run
step signoff signoff run $config -j $threads --out $build/signoff
step paths   make paths SIGNOFF_DIR=$build/signoff

# The project's own checks, each with its bad input
step floorplan           make check-floorplan
step floorplan_bad_input make test-check-floorplan
step clock_tree          make check-clock-tree
step clock_bad_input     make test-check-clock-tree
step hold_buffers        make check-hold-buffers
step hold_bad_input      make test-check-hold-buffers
step scan                make check-scan SCAN_NETLIST=$build/final/swiftlet_dpe.v
step scan_bad_input      make test-check-scan SCAN_NETLIST=$build/final/swiftlet_dpe.v
step reset               make check-reset RESET_NETLISTS="$build/synth/swiftlet_dpe.synth.v $build/final/swiftlet_dpe.v"
step reset_bad_input     make test-check-reset
step eco_equivalence     make equiv-eco
step eco_bad_input       make test-check-eco
step slvt_share          make check-slvt SLVT_NETLIST=$build/final/swiftlet_dpe.v
step slvt_bad_input      make test-check-slvt

for name in "${failures[@]}"; do
    echo "failed: $name"
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
