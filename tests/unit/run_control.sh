#!/usr/bin/env bash
# Builds and runs the control-side unit testbenches with Verilator; exits non-zero on any failure.
set -u

repo=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD_DIR:-$repo/build/control_unit}
sram=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
stdcell=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
macros="$sram/RM_IHPSG13_1P_1024x16_c2_bm_bist.v $sram/RM_IHPSG13_1P_core_behavioral_bm_bist.v
        $sram/RM_IHPSG13_2P_256x16_c2_bm_bist.v $sram/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
cells="$stdcell/sg13g2_udp.v $stdcell/sg13g2_stdcell.v"
failures=0

build_tb() {
    local name=$1
    local top=$2
    shift 2
    mkdir -p "$build/$name"
    if ! timeout 600 verilator --binary --timing -DFUNCTIONAL -Wno-fatal -Wno-lint -Wno-style \
        --timescale 1ns/1ps --top-module "$top" -Mdir "$build/$name" -o sim "$@" \
        >"$build/$name/build.log" 2>&1; then
        echo "BUILD FAILED $name (see $build/$name/build.log)"
        failures=$((failures + 1))
        return 1
    fi
}

# A run passes only when the simulator exits cleanly and prints the testbench's PASS line.
run_tb() {
    local name=$1
    local top=$2
    shift 2
    local log=$build/$name/run$(echo "$*" | tr -c 'a-zA-Z0-9\n' _).log
    timeout 600 "$build/$name/sim" "$@" >"$log" 2>&1
    local status=$?
    grep -E "^(fault|PASS|FAIL|ERROR)" "$log"
    if [ $status -ne 0 ] || ! grep -q "^PASS $top" "$log"; then
        echo "FAILED $name $*"
        failures=$((failures + 1))
    fi
}

cd "$repo"
wrappers="rtl/sync_2ff.sv rtl/reset_sync.sv rtl/clock_mux.sv rtl/clock_gate.sv"

# SPI AND REGISTER FILE
build_tb spi_regs_tb spi_regs_tb $wrappers $cells rtl/spi_slave.sv rtl/spi_regs.sv tests/unit/spi_regs_tb.sv \
    && run_tb spi_regs_tb spi_regs_tb

# CLOCKS AND RESETS
build_tb clock_reset_tb clock_reset_tb $wrappers $cells rtl/clock_reset.sv tests/unit/clock_reset_tb.sv \
    && run_tb clock_reset_tb clock_reset_tb

# BIST ON THE KIT MODELS
bist_rtl="$cells rtl/clock_gate.sv rtl/march_sequencer.sv rtl/mbist.sv rtl/sram_1p_1024x16.sv rtl/sram_2p_256x16.sv tests/unit/mbist_tb.sv"
build_tb mbist_tb mbist_tb $macros $bist_rtl \
    && run_tb mbist_tb mbist_tb

# BIST WITH ONE STUCK CELL IN EACH MACRO IN TURN
if build_tb mbist_faulty_tb mbist_tb -DFAULTY_MACROS tests/unit/faulty_sram.sv $bist_rtl; then
    bit=1
    for macro in u_cal0 u_cal1 u_bin0 u_bin1 u_bin2 u_fifo0 u_fifo1 u_fifo2; do
        run_tb mbist_faulty_tb mbist_tb +fault=$macro +expect_map=$(printf %02x $bit)
        bit=$((bit * 2))
    done
fi

# PCR_CORE: SPI, BIST through every unit and the return to func
core_rtl=$(ls rtl/*.sv | grep -v pcr_chip.sv)
build_tb core_control_tb core_control_tb -Wno-MULTIDRIVEN $macros $cells $core_rtl tests/unit/core_control_tb.sv \
    && run_tb core_control_tb core_control_tb

if [ $failures -ne 0 ]; then
    echo "control unit tests: $failures failed"
    exit 1
fi
echo "control unit tests: all passed"
