#!/usr/bin/env bash
# Builds and runs the input-side unit testbenches with Verilator; exits non-zero on any failure.
set -u

repo=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD_DIR:-$repo/build/input_side_unit}
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
stdcell=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
kit="$sram/RM_IHPSG13_1P_1024x16_c2_bm_bist.v $sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v
     $stdcell/sg13g2_udp.v $stdcell/sg13g2_stdcell.v"
failures=0

cd "$repo"
wrappers="rtl/sync_2ff.sv rtl/reset_sync.sv rtl/clock_gate.sv rtl/sram_1p_1024x16.sv"
port="rtl/gray_counter.sv rtl/event_capture.sv rtl/event_stamp.sv rtl/event_fifo.sv rtl/event_port.sv"

run_tb() {
    local name=$1
    shift
    mkdir -p "$build/$name"
    if ! timeout 900 verilator --binary --timing -DFUNCTIONAL -Wno-fatal -Wno-lint -Wno-style \
        --timescale 1ns/1ps --top-module "$name" -Mdir "$build/$name" -o sim "$@" \
        >"$build/$name/build.log" 2>&1; then
        echo "BUILD FAILED $name (see $build/$name/build.log)"
        failures=$((failures + 1))
        return
    fi
    timeout 900 "$build/$name/sim" >"$build/$name/run.log" 2>&1
    local status=$?
    grep -vE "^- |^$" "$build/$name/run.log"
    if [ $status -ne 0 ] || ! grep -q "^PASS $name" "$build/$name/run.log"; then
        echo "FAILED $name"
        failures=$((failures + 1))
    fi
}

run_tb event_port_tb $kit $wrappers $port tests/unit/tdc_model.sv tests/unit/event_port_tb.sv
run_tb calibration_tb $kit $wrappers rtl/calibration.sv tests/unit/calibration_tb.sv
run_tb input_side_tb $kit $wrappers $port rtl/calibration.sv rtl/merge.sv tests/unit/tdc_model.sv \
    tests/unit/input_side_tb.sv

if [ $failures -ne 0 ]; then
    echo "input-side unit tests: $failures failed"
    exit 1
fi
echo "input-side unit tests: all passed"
