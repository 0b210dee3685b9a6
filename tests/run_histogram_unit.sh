#!/usr/bin/env bash
# Histogram engine unit bench
set -u

root="$(cd "$(dirname "$0")/.." && pwd)"
build="$root/build/bench/histogram_unit"
log="$build/run.log"

# Build with Verilator
echo "building histogram engine unit bench in $build"
mkdir -p "$build"
if ! verilator --binary --timing -j 2 --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-ZERODLY \
        --top-module histogram_engine_tb --Mdir "$build/obj" -o histogram_engine_tb \
        "$root/tests/models/sram_preload_pkg.sv" \
        "$root/tests/models/sg13g2_slgcp_1.sv" \
        "$root/tests/models/RM_IHPSG13_2P_512x32_c2_bm_bist.sv" \
        "$root/rtl/knifefish_pkg.sv" \
        "$root/rtl/clock_gate.sv" \
        "$root/rtl/sram_2p_512x32.sv" \
        "$root/rtl/count_increment.sv" \
        "$root/rtl/prefix_and_level.sv" \
        "$root/rtl/histogram_engine.sv" \
        "$root/tests/histogram_engine_tb.sv" > "$build/build.log" 2>&1; then
    tail -20 "$build/build.log"
    echo "build failed, see $build/build.log"
    echo "0 passed, 1 failed"
    exit 1
fi

# Run and follow the cases as they finish
# With --self-test every expected count is one too high, and the bench must then report failures.
self_test=0
plusargs=()
if [ "${1:-}" = "--self-test" ]; then
    self_test=1
    plusargs=(+wrong_expectation)
    log="$build/self_test.log"
    echo "self-test: every expected count one too high"
fi
echo "running"
cd "$root"
timeout 120 "$build/obj/histogram_engine_tb" "${plusargs[@]}" > "$log" 2>&1
status=$?
grep -E "^(CASE|PASS|FAIL|  mismatch)|read and write of word|port A reads word" "$log" | head -200

# Count the cases from their own lines, so that a crash or a missing summary is a failure
passed=$(grep -c "^PASS " "$log")
failed=$(grep -c "^FAIL " "$log")
started=$(grep -c "^CASE " "$log")
summary=$(grep -E "^[0-9]+ passed, [0-9]+ failed$" "$log" | tail -1)
if [ "$status" -ne 0 ] || [ -z "$summary" ] || [ "$started" -ne $((passed + failed)) ]; then
    echo "bench ended with status $status before reporting every case, see $log"
    failed=$((failed + 1))
fi
if grep -q "%Error\|Assertion failed\|watchdog" "$log"; then
    grep "%Error\|Assertion failed\|watchdog" "$log" | head -5
    failed=$((failed + 1))
fi
echo "$passed passed, $failed failed"
if [ "$self_test" -eq 1 ]; then
    if [ "$failed" -gt 0 ] && [ -n "$summary" ] && [ "$passed" -eq 0 ]; then
        echo "self-test passed: every case reported the wrong expectation"
        exit 0
    fi
    echo "self-test failed: a wrong expectation was not reported in every case"
    exit 1
fi
[ "$failed" -eq 0 ]
