#!/usr/bin/env bash
# Full sign-off of both levels

set -u
cd "$(dirname "$0")/.."
mkdir -p build/signoff_steps
jobs=${SIGNOFF_JOBS:-4}

# Run one step, logging to build/signoff_steps/NAME.log
step() {
    local name=$1
    shift
    echo "signoff: $name started $(date +%T)"
    if "$@" > "build/signoff_steps/$name.log" 2>&1; then
        echo "signoff: $name passed $(date +%T)"
        return 0
    fi
    echo "signoff: $name FAILED $(date +%T), last lines of build/signoff_steps/$name.log:"
    tail -20 "build/signoff_steps/$name.log"
    failed=$((failed + 1))
    return 1
}
failed=0

# Build both levels to GDS and write their views, redoing only the stages
# behind changed files
scripts/input_stamps.sh restore
step slice_views make slice-views SLICE_THREADS=8 &&
    step top_views make top-views-final TOP_THREADS=12 &&
    scripts/input_stamps.sh record

# Run the sign-off command on each level
step signoff_slice signoff run signoff/gru_slice.toml -j "$jobs" --out build/signoff/gru_slice
step signoff_top signoff run signoff/gru_top.toml -j "$jobs" --out build/signoff/gru_top

# Run the project's own checks
step floorplan_slice make check-floorplan-slice-final
step floorplan_top make check-floorplan-top-final
step scan_slice make scan-check-slice
step scan_top make scan-check-top
step xcheck make xcheck
step latency make latency-check
step flat_timing make flat-timing
step targets_slice make check-targets-slice
step targets_top make check-targets-top
step ir_split make check-ir-split

# Collect the hand-off views
step handoff make handoff

echo "signoff: $failed steps failed"
[ "$failed" -eq 0 ]
