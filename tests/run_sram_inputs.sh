#!/usr/bin/env bash
# Histogram SRAM inputs across a main reset
set -u

root="$(cd "$(dirname "$0")/.." && pwd)"
build="$root/build/bench/sram_inputs"
rtl="$root/rtl"
tests=(reset_within_cycle resets)

# With --self-test the histogram engine's write stage takes the main reset asynchronously again, in a copy of
# the RTL, and the watch must then report moved inputs.
self_test=0
if [ "${1:-}" = "--self-test" ]; then
    self_test=1
    build="$root/build/bench/sram_inputs_self_test"
    rtl="$build/rtl"
    rm -rf "$rtl"
    mkdir -p "$rtl"
    cp "$root"/rtl/*.sv "$rtl"/
    perl -0pi -e 's/always_ff \@\(posedge clk\) begin\n        if \(!sync_rst_n\) begin\n            clearing/always_ff \@(posedge clk or negedge rst_n) begin\n        if (!rst_n) begin\n            clearing/' \
        "$rtl/histogram_engine.sv"
    if cmp -s "$root/rtl/histogram_engine.sv" "$rtl/histogram_engine.sv"; then
        echo "self-test: the write stage of rtl/histogram_engine.sv was not found, so no bad copy was made"
        echo "CHECK FAIL sram_inputs_self_test"
        exit 1
    fi
    echo "self-test: write stage on the asynchronous main reset in $rtl/histogram_engine.sv"
fi

# Build the top-level testbench with the watch bound to every two-port macro
echo "building the testbench with the histogram SRAM watch in $build"
mkdir -p "$build"
sram_views="${PDK_ROOT:-}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog"
sources=(
    "$sram_views/RM_IHPSG13_1P_512x32_c2_bm_bist.v"
    "$sram_views/RM_IHPSG13_2P_512x32_c2_bm_bist.v"
    "$sram_views/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
    "$sram_views/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
    "$root/tests/models/sg13g2_slgcp_1.sv"
)
for name in $(python3 -c "import json; print(' '.join(json.load(open('$root/designs/knifefish.json'))['files']))"); do
    sources+=("$rtl/$(basename "$name")")
done
sources+=("$root/tb/knifefish_tb.sv" "$root/tests/sram_inputs/histogram_sram_watch.sv")
for path in "${sources[@]}"; do
    if [ ! -f "$path" ]; then
        echo "missing $path"
        echo "CHECK FAIL sram_inputs"
        exit 1
    fi
done
rm -rf "$build/obj"
if ! verilator --cc --main --exe --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT \
        -Wno-MODDUP -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= --x-initial unique --x-assign unique \
        --output-groups 4 --output-split-cfuncs 1000 --prefix Vbench --top-module knifefish_tb \
        --Mdir "$build/obj" -o bench "${sources[@]}" > "$build/build.log" 2>&1 ||
   ! make -s -C "$build/obj" -f Vbench.mk -j 4 OPT_FAST=-O0 OPT_GLOBAL=-O0 >> "$build/build.log" 2>&1; then
    tail -20 "$build/build.log"
    echo "build failed, see $build/build.log"
    echo "CHECK FAIL sram_inputs"
    exit 1
fi

# Run each test and read its lines
moved_total=0
problems=0
for test in "${tests[@]}"; do
    log="$build/$test.log"
    echo "running $test"
    (cd "$root" && timeout 300 "$build/obj/bench" +verilator+seed+1 +test="$test" +period_ns=8.316) > "$log" 2>&1
    status=$?
    watched=$(grep -c "^SRAM WATCH " "$log")
    moved=$(grep -c "^SRAM INPUT MOVED " "$log")
    grep "^SRAM INPUT MOVED " "$log" | head -3
    if [ "$watched" -ne 8 ]; then
        echo "$test: $watched histogram SRAMs watched, expected 8"
        problems=$((problems + 1))
    fi
    if [ "$status" -ne 0 ] || ! grep -qx "BENCH PASS" "$log" || grep -q "BENCH FAIL\|%Error" "$log"; then
        echo "$test: the run ended with status $status and without BENCH PASS, see $log"
        problems=$((problems + 1))
    fi
    echo "$test: $watched SRAMs watched, $moved moves between edges"
    moved_total=$((moved_total + moved))
done

# Judge
if [ "$self_test" -eq 1 ]; then
    if [ "$moved_total" -gt 0 ]; then
        echo "self-test: $moved_total moves reported on the bad copy"
        echo "CHECK PASS sram_inputs_self_test"
        exit 0
    fi
    echo "self-test: no move reported on the bad copy"
    echo "CHECK FAIL sram_inputs_self_test"
    exit 1
fi
if [ "$problems" -gt 0 ] || [ "$moved_total" -gt 0 ]; then
    echo "CHECK FAIL sram_inputs: $moved_total moves between edges, $problems other problems"
    exit 1
fi
echo "CHECK PASS sram_inputs"
