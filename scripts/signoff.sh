#!/usr/bin/env bash
# ============================================================
# signoff.sh    Full build, sign-off and the project's checks
# ============================================================
set -u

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

# Release 1.0 is built from the RTL to GDS. Release 1.1 is the layout
# change of eco/sat_range on the 1.0 final database, with the patched
# sources resynthesized for its equivalence checks. Each is signed off in
# turn, one sign-off run at a time, and checked by the project's scripts.
for release in 1.0 1.1; do
    if [ "$release" = 1.0 ]; then
        config=signoff/swiftlet_dpe.toml
        build=build/swiftlet_dpe
    else
        config=signoff/swiftlet_dpe_sat_range.toml
        build=build/swiftlet_dpe_sat_range
    fi
    tag=${release/./}
    run="make --no-print-directory RELEASE=$release THREADS=$threads"

    # Layout, and for 1.1 the synthesis of the patched sources
    step build_$tag $run final
    [ "$release" = 1.1 ] && step synthesis_$tag $run synth

    # The sign-off command on the final layout, and the worst paths of its run
    step signoff_$tag signoff run $config -j $threads --out $build/signoff
    step paths_$tag   $run paths SIGNOFF_DIR=$build/signoff

    # The project's own checks, each with its bad input
    step floorplan_$tag           $run check-floorplan
    step floorplan_bad_input_$tag $run test-check-floorplan
    step clock_tree_$tag          $run check-clock-tree
    step clock_bad_input_$tag     $run test-check-clock-tree
    step hold_buffers_$tag        $run check-hold-buffers
    step hold_bad_input_$tag      $run test-check-hold-buffers
    step scan_$tag                $run check-scan SCAN_NETLIST=$build/final/swiftlet_dpe.v
    step scan_bad_input_$tag      $run test-check-scan SCAN_NETLIST=$build/final/swiftlet_dpe.v
    step reset_$tag               $run check-reset RESET_NETLISTS="$build/synth/swiftlet_dpe.synth.v $build/final/swiftlet_dpe.v"
    step reset_bad_input_$tag     $run test-check-reset
    step eco_equivalence_$tag     $run equiv-eco
    step eco_bad_input_$tag       $run test-check-eco
    step slvt_share_$tag          $run check-slvt SLVT_NETLIST=$build/final/swiftlet_dpe.v
    step slvt_bad_input_$tag      $run test-check-slvt
done

for name in "${failures[@]}"; do
    echo "failed: $name"
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
