#!/usr/bin/env bash
# ============================================================
# ci.sh    Integration checks run at every landing
# ============================================================
set -u

config=signoff/swiftlet_dpe.toml
build=build/swiftlet_dpe
grade=build/swiftlet_dpe_1250
spare=build/swiftlet_dpe_spare
recovery=build/swiftlet_dpe_recovery
results=build/ci
threads=${THREADS:-4}

rm -rf $results
mkdir -p $results

# Each lane runs its steps in order and writes one result line a step.
# The lanes run side by side, so a lane's output goes to its own log.
step() {
    local name=$1
    shift
    local start=$SECONDS
    echo "=== $name"
    if "$@"; then
        echo "=== $name: pass in $((SECONDS - start)) s"
        echo "pass $name" >> $results/$lane.results
    else
        echo "=== $name: FAIL in $((SECONDS - start)) s"
        echo "FAIL $name" >> $results/$lane.results
    fi
}

# ------------------------------------------------------------
# Shared inputs
# ------------------------------------------------------------

# The later releases read the patched sources and the 1.0 floorplan's
# pins, so both are made before the lanes start.
lane=shared
step lock       signoff lock
step sources    make --no-print-directory sat-range-src
step sources_14 make --no-print-directory sat-amp-src
step floorplan_10_pins make --no-print-directory floorplan THREADS=$threads

# ------------------------------------------------------------
# Lanes
# ------------------------------------------------------------

# Release 1.0: design description, bench, coverage and mutants, the seeded
# scenes and the zone order; synthesis through placement with equivalence,
# early sign-off, floorplan, scan, reset and SLVT checks
lane_10() {
    step function  signoff run $config --only lock,design,bench,coverage,mutants --out $build/ci_function
    step scene_seed make check-scene-seed THREADS=$threads
    step zone_order_10 make check-zone-order
    step zone_order_bad_input make test-check-zone-order
    step flow      make ci-flow THREADS=$threads
    step equiv     make equiv EQUIV_NETLIST=$build/global/swiftlet_dpe.v
    step early     make early THREADS=$threads
    step floorplan make check-floorplan THREADS=$threads
    step floorplan_bad_input make test-check-floorplan THREADS=$threads
    step scan make check-scan SCAN_NETLIST=$build/global/swiftlet_dpe.v THREADS=$threads
    step scan_bad_input make test-check-scan SCAN_NETLIST=$build/global/swiftlet_dpe.v THREADS=$threads
    step reset make check-reset RESET_NETLISTS="$build/synth/swiftlet_dpe.synth.v $build/global/swiftlet_dpe.v"
    step reset_bad_input make test-check-reset
    step slvt make check-slvt
    step slvt_bad_input make test-check-slvt
}

# Release 1.1: the patched bench, coverage and mutants on the patched RTL,
# and the zone order. Its two mutants and the four abort faults run again
# in the 1.4 lane, on top of the 1.4 patches and with the newest bench, so
# they are left out here to keep CI near 20 minutes. make signoff still
# runs them on the 1.1 bench.
lane_11() {
    step function_11 signoff run signoff/swiftlet_dpe_sat_range.toml --only lock,design,bench,coverage,mutants \
        --out build/swiftlet_dpe_sat_range/ci_function
    step zone_order_11 make check-zone-order RELEASE=1.1
}

# Release 1.2, the 1.25 GHz grade: the bench at the grade's clocks, the flow
# through placement with the 1.0 pins, the equivalence of its netlist, and
# constraints, taps and floorplan on its placed layout
lane_12() {
    step design_12    make grade-design RELEASE=1.2
    step function_12  env DPE_GRADE=1250 signoff run signoff/swiftlet_dpe_1250.toml --only lock,design,bench \
        --out $grade/ci_function
    step flow_12      make ci-flow RELEASE=1.2 THREADS=$threads
    step equiv_12     make equiv RELEASE=1.2 EQUIV_NETLIST=$grade/global/swiftlet_dpe.v
    step early_12     make early RELEASE=1.2 THREADS=$threads
    step floorplan_12 make check-floorplan RELEASE=1.2 THREADS=$threads
}

# Release 1.3, with spare cells: the flow through placement with the 1.0
# pins and the spare groups, the equivalence of the placed netlist, which
# holds the spares, early sign-off, and the floorplan check with the
# spares and its bad inputs. Its bench is that of 1.1.
lane_13() {
    step flow_13          make ci-flow RELEASE=1.3 THREADS=$threads
    step equiv_13         make equiv RELEASE=1.3 EQUIV_NETLIST=$spare/place/swiftlet_dpe.v
    step early_13         make early RELEASE=1.3 THREADS=$threads
    step floorplan_13     make check-floorplan RELEASE=1.3 THREADS=$threads
    step spares_bad_input make test-check-spares RELEASE=1.3 THREADS=$threads
    step spare_list_bad_input make test-spare-list RELEASE=1.3
}

# Release 1.4, the metal-only change on the 1.3 layout: the patched bench,
# coverage and mutants on its patched RTL, the mutants of both changes and
# the abort faults, and the zone order. Its layout starts from the 1.3 final
# database, which CI does not build, so it has no flow steps here.
lane_14() {
    step function_14 signoff run signoff/swiftlet_dpe_sat_amp.toml --only lock,design,bench,coverage,mutants,faults \
        --out build/swiftlet_dpe_sat_amp/ci_function
    step zone_order_14 make check-zone-order RELEASE=1.4
}

# Release 1.5, the 1.4 function laid out anew: the flow through the clock
# tree, where the chains are made again, with the proof of that netlist,
# the floorplan and the chain checks on it, the reorder's bad chains and a
# flush of every chain. Its function is that of 1.4, whose lane runs it.
lane_15() {
    step flow_15                   make cts RELEASE=1.5 THREADS=$threads
    step equiv_15                  make equiv RELEASE=1.5 EQUIV_NETLIST=$recovery/cts/swiftlet_dpe.v
    step floorplan_15              make check-floorplan RELEASE=1.5 THREADS=$threads
    step chains_15                 make check-chains RELEASE=1.5 CHAINS_NETLIST=$recovery/cts/swiftlet_dpe.v
    step chains_bad_input_15       make test-check-chains RELEASE=1.5 CHAINS_NETLIST=$recovery/cts/swiftlet_dpe.v
    step scan_reorder_bad_input_15 make test-check-scan-reorder RELEASE=1.5 THREADS=$threads
    step scan_15                   make check-scan RELEASE=1.5 SCAN_NETLIST=$recovery/cts/swiftlet_dpe.v \
                                       THREADS=$threads
}

for name in 10 11 12 13 14 15; do
    (lane=$name; lane_$name > $results/$name.log 2>&1) &
done
wait

# The pins of the later layouts against the placed 1.0 layout
lane=pins
step pins_12 make pins-match RELEASE=1.2 MATCH_DEF=$build/place/swiftlet_dpe.def \
    MATCH_THIS=$grade/place/swiftlet_dpe.def
step pins_13 make pins-match RELEASE=1.3 MATCH_DEF=$build/place/swiftlet_dpe.def \
    MATCH_THIS=$spare/place/swiftlet_dpe.def

# ------------------------------------------------------------
# Results
# ------------------------------------------------------------

for name in 10 11 12 13 14 15; do
    echo "------------------------------------------------------------ lane $name"
    cat $results/$name.log
done
cat $results/*.results > $results/all.results
passed=$(grep -c '^pass ' $results/all.results)
failed=$(grep -c '^FAIL ' $results/all.results)
grep '^FAIL ' $results/all.results | sed 's/^FAIL /failed: /'
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
