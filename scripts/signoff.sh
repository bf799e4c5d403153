#!/usr/bin/env bash
# Full sign-off of both levels

set -u
cd "$(dirname "$0")/.."
steps=build/signoff_steps
mkdir -p "$steps"
rm -f "$steps"/*.status

# Thread counts are fixed, since a stage repeats exactly only at the same
# count. The slice's sign-off and checks run beside the top's build (12
# threads), and the top's sign-off beside its own checks. The sign-off jobs
# were 3 and 8 up to T21; with both levels routed, the top's build is its
# finish and views, mostly single-threaded, so the slice's sign-off takes 8
# jobs there, and the top's sign-off 12, whose time-out the audit of 58 min
# on 8 jobs (T17) came near.
slice_threads=8
top_threads=12
slice_jobs=8
top_jobs=12

# A run writes each level's figures to runs/signoff.csv (--record).
# SIGNOFF_RELEASE=1 (make signoff RELEASE=1) applies the release bars at both
# levels instead, where an open item fails and the figures are compared with
# that record, so a release run follows a recorded one whose runs/signoff.csv
# is committed (the command refuses both in one run).
release=(--record)
if [ "${SIGNOFF_RELEASE:-0}" = 1 ]; then
    release=(--release)
fi

# Run one step, logging to build/signoff_steps/NAME.log, and note its result
# and wall time in NAME.status and times.csv
step() {
    local name=$1
    shift
    local start
    start=$(date +%s)
    echo "signoff: $name started $(date +%T)"
    local result=passed
    "$@" > "$steps/$name.log" 2>&1
    case $? in
    0) ;;
    3) result=OPEN ;;
    *) result=FAILED ;;
    esac
    local end
    end=$(date +%s)
    if ! scripts/input_stamps.py record > /dev/null; then
        echo "signoff: $name: input stamps not recorded"
        result=FAILED
    fi
    echo "$result" > "$steps/$name.status"
    echo "$name,$(date -d @"$start" +%FT%T),$(date -d @"$end" +%FT%T),$((end - start)),$result" >> "$steps/times.csv"
    echo "signoff: $name $result $(date +%T) after $((end - start)) s"
    if [ "$result" != passed ]; then
        tail -20 "$steps/$name.log"
        return 1
    fi
    return 0
}

# Run the sign-off command on one level: exit 3 where its verdict is OPEN
signoff_level() {
    local level=$1
    local jobs=$2
    signoff run "signoff/$level.toml" -j "$jobs" "${release[@]}" --out "build/signoff/$level" || return 1
    local verdict
    verdict=$(python3 -c 'import json, sys; print(json.load(open(sys.argv[1]))["verdict"])' "build/signoff/$level/report.json") || return 1
    echo "signoff_level: $level $verdict"
    case $verdict in
    *PASS*) return 0 ;;
    *OPEN*) return 3 ;;
    *) return 1 ;;
    esac
}

# Date the stages whose committed inputs changed since they were built, so
# that make redoes them and keeps the rest. Each step notes the inputs of the
# stages that it built.
scripts/input_stamps.py restore || exit 1
echo "signoff: run of commit $(git rev-parse --short HEAD)$(git diff --quiet HEAD || echo ' with uncommitted changes')$([ "${release[*]}" = --release ] && echo ', with the release bars')" | tee "$steps/commit.txt"

# Slice to GDS and views. The top's tree is built against these views.
if step slice_views make slice-views SLICE_THREADS=$slice_threads; then
    slice_lane() {
        step signoff_slice signoff_level gru_slice $slice_jobs
        step floorplan_slice make check-floorplan-slice-final SLICE_THREADS=1
        step scan_slice make scan-check-slice
        step targets_slice make check-targets-slice SLICE_THREADS=1
    }
    slice_lane > "$steps/slice_lane.out" 2>&1 &
    slice_pid=$!

    # Top to GDS and views
    step top_views make top-views-final TOP_THREADS=$top_threads
    wait $slice_pid
    cat "$steps/slice_lane.out"

    if [ "$(cat "$steps/top_views.status")" = passed ]; then
        top_lane() {
            step floorplan_top make check-floorplan-top-final TOP_THREADS=1
            step scan_top make scan-check-top
            step scan_map make scan-map SCAN_MAP_SOURCE="the make signoff run of $(git rev-parse --short HEAD)" TOP_THREADS=1
            step scan_func make scan-func-check
            step flat_timing make flat-timing FLAT_JOBS=2
            step targets_top make check-targets-top TOP_THREADS=1
            step xcheck make xcheck
            step latency make latency-check
        }
        top_lane > "$steps/top_lane.out" 2>&1 &
        top_pid=$!

        # The top's levels check reads the slice's recorded run
        step signoff_top signoff_level gru_top $top_jobs
        wait $top_pid
        cat "$steps/top_lane.out"

        step ir_split make check-ir-split
        step handoff make handoff
    fi
fi

# Weigh each failed step against the open items in signoff/pending, whose
# project rows are keyed by step name
failed=0
listed=0
stale=0
for status in "$steps"/*.status; do
    name=$(basename "$status" .status)
    row=$(grep -E "^$name[[:space:]]" signoff/pending || true)
    if [ "$(cat "$status")" = OPEN ]; then
        echo "signoff: $name is SIGNOFF OPEN on its own pending rows"
        listed=$((listed + 1))
    elif [ "$(cat "$status")" = passed ]; then
        if [ -n "$row" ]; then
            echo "signoff: $name passed, so its row in signoff/pending must be removed"
            stale=$((stale + 1))
        fi
    elif [ -n "$row" ]; then
        echo "signoff: $name failed, listed in signoff/pending: ${row#"$name"}"
        listed=$((listed + 1))
    else
        echo "signoff: $name failed and is not in signoff/pending"
        failed=$((failed + 1))
    fi
done
echo "signoff: wall times in $steps/times.csv"
if [ $failed -gt 0 ] || [ $stale -gt 0 ]; then
    echo "make signoff: FAIL ($failed unlisted failures, $stale stale rows, $listed listed)"
    exit 1
fi
if [ $listed -gt 0 ]; then
    echo "make signoff: OPEN ($listed failed steps, each in signoff/pending)"
    exit 0
fi
echo "make signoff: PASS"
