#!/usr/bin/env bash
# ============================================================
# signoff.sh    Full build, sign-off and the project's checks
# ============================================================
set -u

threads=${THREADS:-8}
cores=${SIGNOFF_CORES:-$threads}
signoff_jobs=${SIGNOFF_JOBS:-1}
release_bars=${SIGNOFF_RELEASE_BARS:-}
record_releases=${SIGNOFF_RECORD:-}
results=build/signoff_all

# ------------------------------------------------------------
# Free space
# ------------------------------------------------------------

# Space needed on the file system of build/, in GB: six builds of at most
# 3 GB each (1.5 to 2.1 GB with their checks' outputs in the 1.3 release
# run, 1.7 GB for a 1.4 build); 8 GB for each sign-off run at a time, whose
# folder peaks at 4.0 to 6.0 GB and whose faults copy the project beside it
# (the 1.4 release run rose 23.9 GB above its start with one run at a
# time); and 1 GB for what each finished sign-off folder keeps (0.85 to
# 0.90 GB). That is 32 GB with one sign-off run at a time, 40 with two.
need_gb=${SIGNOFF_DISK_GB:-$((6 * 3 + signoff_jobs * 8 + 6 * 1))}

# Used and free MB of the file system of build/
disk_use() {
    df -P -B1M build/. 2> /dev/null | awk 'NR == 2 && $3 ~ /^[0-9]+$/ && $4 ~ /^[0-9]+$/ { print $3, $4 }'
}

gigabytes() {
    awk -v megabytes=$1 'BEGIN { printf "%.1f", megabytes / 1024 }'
}

mkdir -p build
read -r start_used start_free < <(disk_use)
if [ -z "${start_free:-}" ]; then
    echo "signoff: the free space of build/ could not be read"
    exit 1
fi
if [ $start_free -lt $((need_gb * 1024)) ]; then
    echo "signoff: $(gigabytes $start_free) GB free on the file system of build/, $need_gb GB needed"
    exit 1
fi
echo "signoff: $(gigabytes $start_free) GB free on the file system of build/, $need_gb GB needed"

rm -rf $results
mkdir -p $results

# ------------------------------------------------------------
# Disk use
# ------------------------------------------------------------

# The file system is sampled every 30 s until the run ends, and disk.txt
# holds the figures so far after every sample. df counts every user of the
# file system, so work outside this run adds to the figures.
sample_disk() {
    local start=$(date +%s) peak_used=$start_used peak_at=0 least_free=$start_free samples=0 unread=0
    local used free sleeper=
    trap '[ -n "$sleeper" ] && kill $sleeper 2> /dev/null; exit 0' TERM
    while kill -0 $$ 2> /dev/null; do
        used=
        free=
        read -r used free < <(disk_use)
        if [ -n "$free" ]; then
            samples=$((samples + 1))
            if [ $used -gt $peak_used ]; then
                peak_used=$used
                peak_at=$(($(date +%s) - start))
            fi
            [ $free -lt $least_free ] && least_free=$free
        else
            unread=$((unread + 1))
        fi
        {
            printf '%-14s %s\n' "file system" "of build/, sampled by df every 30 s"
            printf '%-14s %s GB\n' "used, start" $(gigabytes $start_used)
            printf '%-14s %s GB\n' "free, start" $(gigabytes $start_free)
            printf '%-14s %s GB at %d s\n' "used, peak" $(gigabytes $peak_used) $peak_at
            printf '%-14s %s GB above the start\n' "peak rise" $(gigabytes $((peak_used - start_used)))
            printf '%-14s %s GB\n' "free, least" $(gigabytes $least_free)
            printf '%-14s %s GB\n' "needed" $need_gb
            printf '%-14s %d, %d unread\n' "samples" $samples $unread
        } > $results/disk.txt.new && mv $results/disk.txt.new $results/disk.txt
        sleep 30 &
        sleeper=$!
        wait $sleeper
    done
}

sample_disk &
sampler=$!
trap 'kill $sampler 2> /dev/null' EXIT

# Steps that run side by side write to logs of their own, and every step
# leaves one result line.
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

# The constraints take the speed grade from DPE_GRADE, which make sets for
# its own targets and the sign-off command needs from here.
release_config() {
    grade=1125
    case $1 in
        1.0) config=signoff/swiftlet_dpe.toml;            build=build/swiftlet_dpe ;;
        1.1) config=signoff/swiftlet_dpe_sat_range.toml;  build=build/swiftlet_dpe_sat_range ;;
        1.2) config=signoff/swiftlet_dpe_1250.toml;       build=build/swiftlet_dpe_1250; grade=1250 ;;
        1.3) config=signoff/swiftlet_dpe_spare.toml;      build=build/swiftlet_dpe_spare ;;
        1.4) config=signoff/swiftlet_dpe_sat_amp.toml;    build=build/swiftlet_dpe_sat_amp ;;
        1.5) config=signoff/swiftlet_dpe_recovery.toml;   build=build/swiftlet_dpe_recovery ;;
    esac
    tag=${1/./}
    run="make --no-print-directory RELEASE=$1 THREADS=$threads"
}

# ------------------------------------------------------------
# Scene seeds
# ------------------------------------------------------------

# Every scene of the bench follows the run's seed, checked in the
# simulator that the sign-off command runs the bench in, with a bad input
lane=seed
{
    step scene_seed           make --no-print-directory check-scene-seed THREADS=$threads
    step scene_seed_bad_input make --no-print-directory test-check-scene-seed THREADS=$threads
} > $results/seed.log 2>&1

# ------------------------------------------------------------
# Layouts
# ------------------------------------------------------------

# Release 1.0 is built from the RTL to GDS. Release 1.1 is the layout
# change of eco/sat_range on the 1.0 final database, with the patched
# sources resynthesized for its equivalence checks. Release 1.2, the
# 1.25 GHz grade, and release 1.3, with spare cells, are the 1.1 function
# built anew from synthesis with the pins of 1.0. Release 1.4 is the
# metal-only change of eco/sat_amp on the 1.3 final database. Release 1.5
# is the 1.4 function built anew from synthesis with the pins of 1.0. The
# make final of 1.4 and 1.5 also proves the final netlist against their
# patched sources. Once 1.0 is built, 1.1, 1.2, 1.3 and 1.5 build side by
# side, each with the same pinned thread count, and 1.4 follows 1.3.
build_release() {
    release_config $1
    step build_$tag $run final
    [ "$1" = 1.1 ] && step synthesis_$tag $run synth
    [ "$1" = 1.2 ] && step design_$tag $run grade-design
    return 0
}

# Both patched copies of the sources are made before the builds that read
# them start, so that no two builds write a copy at once.
lane=build_10
{
    build_release 1.0
    step sources    make --no-print-directory sat-range-src
    step sources_14 make --no-print-directory sat-amp-src
} > $results/build_10.log 2>&1

build_pids=()
for release in 1.1 1.2 1.5; do
    (lane=build_${release/./}; build_release $release > $results/$lane.log 2>&1) &
    build_pids+=($!)
done
(
    lane=build_13
    build_release 1.3 > $results/build_13.log 2>&1
    lane=build_14
    if grep -q '^FAIL ' $results/build_13.results; then
        echo "=== build_14: not started, because release 1.3 did not build" > $results/build_14.log
        echo "FAIL build_14" >> $results/build_14.results
    else
        build_release 1.4 > $results/build_14.log 2>&1
    fi
) &
build_pids+=($!)
wait "${build_pids[@]}"

# The released layouts must come out of this checkout byte for byte.
lane=released
{
    step released_defs           make --no-print-directory check-released-defs
    step released_defs_bad_input make --no-print-directory test-check-released-defs
} > $results/released.log 2>&1

# ------------------------------------------------------------
# Sign-off and the project's checks
# ------------------------------------------------------------

# The sign-off command on the final layout, and the worst paths of its
# run. A release named in SIGNOFF_RELEASE_BARS is run with the release
# bars, so that one run serves both, and one named in SIGNOFF_RECORD also
# records its figures. The flow's thread count stays pinned, while
# SIGNOFF_CORES may give the sign-off command more cores.
signoff_release() {
    release_config $1
    bars=
    record=
    [[ " $release_bars " == *" $1 "* ]] && bars=--release
    [[ " $record_releases " == *" $1 "* ]] && record=--record
    step signoff_$tag env DPE_GRADE=$grade signoff run $config $bars $record -j $cores --out $build/signoff
}

# A finished sign-off folder keeps its report, every log and script, the
# timing reports (make paths, make hold-gaps), the extracted parasitics
# (make spef-compare) and the tables of figures. It drops the fault runs'
# copies of the layout, every compiled bench, the DRC windows' GDS and its
# own copies of the final and start DEFs, which no later step reads: the
# views, pictures and checks read the build's final/ and synth/ folders,
# which stay as they are. A run without report.json is left whole.
drop_scratch() {
    local folder=$1
    [ -e $folder/report.json ] || { echo "$folder/report.json is missing, nothing removed"; return 1; }
    local before=$(du -sm $folder | cut -f 1)
    rm -f $folder/faults/*/run/layout/final.*
    find $folder -type d -name obj -prune -exec rm -rf {} + || return 1
    rm -f $folder/drc/*.gds $folder/layout/final.odb $folder/layout/final.def $folder/frozen/*.def
    echo "$folder: $before MB, $(du -sm $folder | cut -f 1) MB kept"
}

# make final marks the proof of a final netlist once it has passed
proof_marked() {
    [ -e $1/final/swiftlet_dpe.v ] && [ $1/equiv_final/passed -nt $1/final/swiftlet_dpe.v ] \
        || { echo "$1/equiv_final/passed is missing or older than the final netlist"; return 1; }
    echo "$1/equiv_final/passed: the final netlist was proved"
}

# The project's own checks, each with its bad input
check_release() {
    release_config $1
    step paths_$tag $run paths SIGNOFF_DIR=$build/signoff

    # Release 1.4 has no floorplan or placement of its own, so its
    # floorplan check reads the final layout with the spare checks below.
    if [ "$1" != 1.4 ]; then
        step floorplan_$tag           $run check-floorplan
        step floorplan_bad_input_$tag $run test-check-floorplan
    fi

    step clock_tree_$tag      $run check-clock-tree
    step clock_bad_input_$tag $run test-check-clock-tree
    step hold_buffers_$tag    $run check-hold-buffers
    step hold_bad_input_$tag  $run test-check-hold-buffers
    step scan_$tag            $run check-scan SCAN_NETLIST=$build/final/swiftlet_dpe.v
    step scan_bad_input_$tag  $run test-check-scan SCAN_NETLIST=$build/final/swiftlet_dpe.v
    step reset_$tag           $run check-reset RESET_NETLISTS="$build/synth/swiftlet_dpe.synth.v $build/final/swiftlet_dpe.v"
    step reset_bad_input_$tag $run test-check-reset

    # The final netlists of 1.4 and 1.5 are proved by make final, which
    # marks the proof only when it passes, so the equivalence of the change
    # stage and the bad changes of that stage do not apply to them.
    if [ "$1" = 1.4 ] || [ "$1" = 1.5 ]; then
        step final_equivalence_$tag proof_marked $build
        step final_equivalence_bad_input_$tag $run test-equiv-final
    else
        step eco_equivalence_$tag $run equiv-eco
        step eco_bad_input_$tag   $run test-check-eco
    fi

    step slvt_share_$tag     $run check-slvt SLVT_NETLIST=$build/final/swiftlet_dpe.v
    step slvt_bad_input_$tag $run test-check-slvt

    # Later releases keep the pins of 1.0, shape for shape
    if [ "$1" != 1.0 ]; then
        step pins_$tag           $run pins-match
        step pins_bad_input_$tag $run test-pins-match
    fi

    # The spare groups of 1.3 and 1.5 on the final layout, their list, and
    # the bad inputs of both
    if [ "$1" = 1.3 ] || [ "$1" = 1.5 ]; then
        step floorplan_final_$tag      $run check-floorplan CHECK_PLACED_DEF=$build/final/swiftlet_dpe.def
        step spares_bad_input_$tag     $run test-check-spares
        step spare_list_$tag           $run spare-list
        step spare_list_bad_input_$tag $run test-spare-list
    fi

    # Release 1.5's chains are made after the clock tree, so those that ship
    # are checked on its final netlist, which the scan flush above reads too
    if [ "$1" = 1.5 ]; then
        step chains_$tag           $run check-chains
        step chains_bad_input_$tag $run test-check-chains
    fi

    # Release 1.5's reorder, recovery stage and hold classes, each with its
    # bad input, and the flow-to-sign-off hold gaps of its final layout
    if [ "$1" = 1.5 ]; then
        step scan_reorder_bad_input_$tag $run test-check-scan-reorder
        step recover_bad_input_$tag      $run test-check-recover
        step hold_classes_bad_input_$tag $run test-check-hold-classes
        step hold_gaps_$tag              $run hold-gaps SIGNOFF_DIR=$build/signoff
    fi

    # Release 1.4's spare groups after its change, the spares that the
    # change used, and the spare list, each with its bad input
    if [ "$1" = 1.4 ]; then
        step floorplan_final_$tag          $run check-floorplan CHECK_PLACED_DEF=$build/final/swiftlet_dpe.def
        step floorplan_bad_input_$tag      $run test-check-floorplan
        step used_spares_bad_input_$tag    $run test-check-used-spares
        step spares_bad_input_$tag         $run test-check-spares
        step spare_list_$tag               $run spare-list
        step spare_list_bad_input_$tag     $run test-spare-list
    fi
}

# SIGNOFF_JOBS sign-off runs go side by side, the newest release first.
# The scratch of a finished run is dropped before the next runs start, so
# that nothing is removed while a faults check copies the project. The
# checks of a release then run beside the next sign-off runs.
set -- 1.5 1.4 1.3 1.0 1.1 1.2
check_pids=()
while [ $# -gt 0 ]; do
    batch=()
    for ((slot = 0; slot < signoff_jobs && $# > 0; slot++)); do
        batch+=("$1")
        shift
    done
    signoff_pids=()
    for release in "${batch[@]}"; do
        (lane=signoff_${release/./}; signoff_release $release > $results/$lane.log 2>&1) &
        signoff_pids+=($!)
    done
    wait "${signoff_pids[@]}"
    for release in "${batch[@]}"; do
        lane=signoff_${release/./}
        release_config $release
        step scratch_$tag drop_scratch $build/signoff >> $results/$lane.log 2>&1
        (lane=checks_${release/./}; check_release $release > $results/$lane.log 2>&1) &
        check_pids+=($!)
    done
done
wait "${check_pids[@]}"

# ------------------------------------------------------------
# Results
# ------------------------------------------------------------

kill $sampler 2> /dev/null
wait $sampler 2> /dev/null

lane=disk
step disk_use grep -q '^samples  *[1-9][0-9]*, 0 unread$' $results/disk.txt > $results/disk.log 2>&1

for log in seed build_10 build_11 build_12 build_13 build_14 build_15 released \
           signoff_15 checks_15 signoff_14 checks_14 signoff_13 checks_13 signoff_10 checks_10 \
           signoff_11 checks_11 signoff_12 checks_12 disk; do
    [ -e $results/$log.log ] || continue
    echo "------------------------------------------------------------ $log"
    cat $results/$log.log
done
echo "------------------------------------------------------------ disk use"
cat $results/disk.txt 2> /dev/null || echo "no disk figures were written"

cat $results/*.results > $results/all.results
passed=$(grep -c '^pass ' $results/all.results)
failed=$(grep -c '^FAIL ' $results/all.results)
grep '^FAIL ' $results/all.results | sed 's/^FAIL /failed: /'
echo "$passed passed, $failed failed, peak disk use $(sed -n 's/^peak rise *//p' $results/disk.txt 2> /dev/null)"
[ "$failed" -eq 0 ]
