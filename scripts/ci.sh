#!/usr/bin/env bash
# Continuous integration steps

set -u
cd "$(dirname "$0")/.."
mkdir -p build/ci

# Run one step, logging to build/ci/NAME.log
step() {
    local name=$1
    shift
    echo "ci: $name started $(date +%T)"
    if "$@" > "build/ci/$name.log" 2>&1; then
        echo "ci: $name passed $(date +%T)"
        return 0
    fi
    echo "ci: $name FAILED $(date +%T), last lines of build/ci/$name.log:"
    tail -40 "build/ci/$name.log"
    return 1
}

# Bench lanes: the slice bench with mutants and coverage, the four-state and
# latency checks and the top's snapshot bench beside the model tests and the
# top bench, three jobs each
slice_bench_lane() {
    local status=0
    step bench_slice make bench-slice SIGNOFF_JOBS=3 || status=1
    step xcheck make xcheck || status=1
    step latency make latency-check || status=1
    step bench_snapshot make bench-snapshot || status=1
    return $status
}

top_bench_lane() {
    local status=0
    step model make model-test || status=1
    step bench_top make bench-top SIGNOFF_JOBS=3 || status=1
    return $status
}

# Slice lane: the checks of the globally placed slice
slice_lane() {
    local status=0
    step check_floorplan_slice make check-floorplan-slice || status=1
    step slice_early make slice-early || status=1
    return $status
}

# Top lane: the top synthesized on trial views of the placed slice, and its
# early sign-off on that netlist
top_lane() {
    local status=0
    step top_synth make top-synth-ci || return 1
    step top_early make top-early-ci || status=1
    return $status
}

# Flow lane: the slice through global placement, then both levels side by side
flow_lane() {
    local status=0
    # Place on eight threads, since the bench lanes take three jobs each
    step slice_gpl_check make slice-gpl-check SLICE_THREADS=8 || return 1
    slice_lane > build/ci/slice_lane.out 2>&1 &
    local slice_pid=$!
    top_lane > build/ci/top_lane.out 2>&1 &
    local top_pid=$!
    wait $slice_pid || status=1
    cat build/ci/slice_lane.out
    wait $top_pid || status=1
    cat build/ci/top_lane.out
    return $status
}

# Run the lanes side by side
slice_bench_lane > build/ci/slice_bench_lane.out 2>&1 &
slice_bench_pid=$!
top_bench_lane > build/ci/top_bench_lane.out 2>&1 &
top_bench_pid=$!
flow_lane > build/ci/flow_lane.out 2>&1 &
flow_pid=$!

status=0
wait $slice_bench_pid || status=1
cat build/ci/slice_bench_lane.out
wait $top_bench_pid || status=1
cat build/ci/top_bench_lane.out
wait $flow_pid || status=1
cat build/ci/flow_lane.out

# The planted faults last, since their check copies the build folder that the lanes write
step faults_top make faults-top SIGNOFF_JOBS=4 > build/ci/faults_lane.out 2>&1 || status=1
cat build/ci/faults_lane.out

# Count the steps
outputs="build/ci/slice_bench_lane.out build/ci/top_bench_lane.out build/ci/flow_lane.out build/ci/faults_lane.out"
passed=$(cat $outputs | grep -c "^ci: .* passed ")
failed=$(cat $outputs | grep -c "^ci: .* FAILED ")
if [ "$status" -ne 0 ]; then
    [ "$failed" -gt 0 ] || failed=1
fi
echo "ci: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
