#!/usr/bin/env bash
# Four-state reset and latency checks

set -u

root=$(cd "$(dirname "$0")/.." && pwd)
build=${XCHECK_BUILD:-$root/build/xcheck}
rtl=${XCHECK_RTL:-$root/rtl}
seed=${XCHECK_SEED:-1}
group=${1:-all}
passed=0
failed=0

case "$group" in
    all | four-state | latency) ;;
    *)
        echo "usage: $0 [all|four-state|latency]" >&2
        exit 2
        ;;
esac

pass() {
    echo "PASS $1"
    passed=$((passed + 1))
}

fail() {
    echo "FAIL $1"
    failed=$((failed + 1))
}

# Compile one bench against the RTL and the simulation models. Icarus 13 stops at the
# concurrent assertions of the spine, so -gsupported-assertions leaves them out.
compile() {
    local image=$1
    local top=$2
    shift 2
    echo "compiling $image ($top)"
    rm -f "$build/$image.vvp"
    iverilog -g2012 -gsupported-assertions "$@" -s "$top" -o "$build/$image.vvp" \
        "$rtl"/*.sv "$root"/tb/models/*.v "$root/tb/xcheck/$top.sv" > "$build/$image.compile.log" 2>&1 \
        || echo "compile of $image failed, see $build/$image.compile.log"
}

# Run one check. It passes only with a clean exit, a RESULT PASS line and no failed RTL assertion.
run() {
    local check=$1
    local image=$2
    shift 2
    local log=$build/$check.log
    if [ ! -f "$build/$image.vvp" ]; then
        fail "$check: bench not compiled, see $build/$image.compile.log"
        return
    fi
    echo "running $check"
    timeout 900 vvp -n "$build/$image.vvp" "$@" > "$log" 2>&1
    local status=$?
    local reason
    reason=$(grep -m1 '^FAIL' "$log" | sed 's/^FAIL //')
    local assertion
    assertion=$(grep -m1 '^ERROR' "$log" | sed 's/^ERROR: //; s/: *$//')
    grep '^FIGURE' "$log"
    if [ "$status" -ne 0 ]; then
        fail "$check: simulator exit status $status, see $log"
    elif [ -n "$reason" ]; then
        fail "$check: $reason${assertion:+, RTL assertion failed at $assertion}, see $log"
    elif [ -n "$assertion" ]; then
        fail "$check: RTL assertion failed at $assertion, see $log"
    elif grep -q '^RESULT PASS' "$log"; then
        pass "$check: $(grep -m1 -E '^(checked|slice port)' "$log")"
    else
        fail "$check: no result line, see $log"
    fi
}

# Check the tools
mkdir -p "$build"
if ! command -v iverilog > /dev/null || ! command -v vvp > /dev/null; then
    fail "Icarus Verilog (iverilog, vvp) not found"
    echo "xcheck: $passed passed, $failed failed"
    exit 1
fi
version=$(iverilog -V 2>&1 | head -n 1)
echo "$version"
major=$(echo "$version" | sed -n 's/^Icarus Verilog version \([0-9]*\)\..*/\1/p')
if [ -z "$major" ] || [ "$major" -lt 13 ]; then
    fail "the benches need Icarus Verilog 13 or later"
    echo "xcheck: $passed passed, $failed failed"
    exit 1
fi

# Reset both clock domains from an unknown state and watch every control output
if [ "$group" != latency ]; then
    compile top_xcheck gru_top_xcheck_tb
    compile slice_xcheck gru_slice_xcheck_tb
    compile slice_xcheck_banks4 gru_slice_xcheck_tb -Pgru_slice_xcheck_tb.BANKS=4
    run top-idle top_xcheck +traffic=0 +cycles=1000
    run top-random top_xcheck +traffic=1 +cycles=3000 +seed="$seed"
    run slice-idle slice_xcheck +traffic=0 +cycles=1000
    run slice-random slice_xcheck +traffic=1 +cycles=4000 +seed="$seed"
    run slice-random-banks4 slice_xcheck_banks4 +traffic=1 +cycles=4000 +seed="$seed"
fi

# Measure the return and commit latencies
if [ "$group" != four-state ]; then
    compile latency gru_latency_tb
    run latency latency
fi

echo "xcheck: $passed passed, $failed failed"
[ "$failed" -eq 0 ]
