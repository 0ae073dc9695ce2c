#!/usr/bin/env bash
# ============================================================
# signoff.sh    Full build, sign-off and the project's checks
# ============================================================
set -u

threads=${THREADS:-8}
release_bars=${SIGNOFF_RELEASE_BARS:-}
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

# Every scene of the bench follows the run's seed, checked in the
# simulator that the sign-off command runs the bench in, with a bad input
step scene_seed           make --no-print-directory check-scene-seed THREADS=$threads
step scene_seed_bad_input make --no-print-directory test-check-scene-seed THREADS=$threads

# Release 1.0 is built from the RTL to GDS. Release 1.1 is the layout
# change of eco/sat_range on the 1.0 final database, with the patched
# sources resynthesized for its equivalence checks. Release 1.2, the
# 1.25 GHz grade, is the 1.1 function built anew from synthesis with the
# pins of 1.0. Each is signed off in turn, one sign-off run at a time, and
# checked by the project's scripts.
for release in 1.0 1.1 1.2; do
    # The constraints take the speed grade from DPE_GRADE, which make sets
    # for its own targets and the sign-off command needs from here.
    grade=1125
    case $release in
        1.0) config=signoff/swiftlet_dpe.toml;            build=build/swiftlet_dpe ;;
        1.1) config=signoff/swiftlet_dpe_sat_range.toml;  build=build/swiftlet_dpe_sat_range ;;
        1.2) config=signoff/swiftlet_dpe_1250.toml;       build=build/swiftlet_dpe_1250; grade=1250 ;;
    esac
    tag=${release/./}
    run="make --no-print-directory RELEASE=$release THREADS=$threads"

    # Layout, and for 1.1 the synthesis of the patched sources. The grade's
    # design description gives sign-off its clocks.
    step build_$tag $run final
    [ "$release" = 1.1 ] && step synthesis_$tag $run synth
    [ "$release" = 1.2 ] && step design_$tag $run grade-design

    # The sign-off command on the final layout, and the worst paths of its
    # run. A release named in SIGNOFF_RELEASE_BARS is run with the release
    # bars, so that one run serves both.
    bars=
    [[ " $release_bars " == *" $release "* ]] && bars=--release
    step signoff_$tag env DPE_GRADE=$grade signoff run $config $bars -j $threads --out $build/signoff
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

    # Later releases keep the pins of 1.0, shape for shape
    if [ "$release" != 1.0 ]; then
        step pins_$tag           $run pins-match
        step pins_bad_input_$tag $run test-pins-match
    fi
done

for name in "${failures[@]}"; do
    echo "failed: $name"
done
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
