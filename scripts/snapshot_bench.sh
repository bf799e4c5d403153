#!/usr/bin/env bash
# Builds the snapshot bench of gru_top (tests/gru_top_snapshot_tb.sv) with Verilator and runs each
# of its runs. It passes only when every run exits cleanly with BENCH PASS as its last line; a
# missing tool, a failed build or a run that stops is a failure.

set -u

root=$(cd "$(dirname "$0")/.." && pwd)
build=${SNAPSHOT_BUILD:-$root/build/snapshot_bench}
runs=(core_reset apb_reset)
failed=0

mkdir -p "$build"
cd "$root" || exit 1
if ! command -v verilator > /dev/null; then
    echo "snapshot bench FAIL: verilator not found"
    exit 1
fi

# The design's files in the order that designs/gru_top.json lists them
mapfile -t files < <(python3 -c 'import json; print("\n".join(json.load(open("designs/gru_top.json"))["files"]))')
if [ "${#files[@]}" -eq 0 ]; then
    echo "snapshot bench FAIL: no design files read from designs/gru_top.json"
    exit 1
fi

echo "building the snapshot bench in $build"
rm -rf "$build/obj"
if ! verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
        -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY --top-module gru_top_snapshot_tb -Itb -Irtl \
        --Mdir "$build/obj" -o bench -j 4 tb/models/*.v "${files[@]}" tests/gru_top_snapshot_tb.sv \
        > "$build/build.log" 2>&1; then
    echo "snapshot bench FAIL: build failed, see $build/build.log"
    tail -20 "$build/build.log"
    exit 1
fi

for run in "${runs[@]}"; do
    log=$build/$run.log
    timeout 300 "$build/obj/bench" +test="$run" +period_ns=1.25 > "$log" 2>&1
    status=$?
    # Verilator ends with report lines of its own, so the verdict is the last BENCH line
    verdict=$(grep -E '^BENCH (PASS|FAIL)' "$log" | tail -n 1)
    if [ $status -ne 0 ] || [ "$verdict" != "BENCH PASS" ] || grep -q '^BENCH FAIL\|%Error' "$log"; then
        echo "snapshot bench FAIL: run $run (exit $status), see $log"
        grep -m 5 '^BENCH FAIL\|%Error' "$log"
        failed=$((failed + 1))
    else
        echo "snapshot bench: run $run passed"
    fi
done

if [ $failed -ne 0 ]; then
    echo "snapshot bench FAIL: $failed of ${#runs[@]} runs failed"
    exit 1
fi
echo "snapshot bench PASS: ${#runs[@]} of ${#runs[@]} runs"
