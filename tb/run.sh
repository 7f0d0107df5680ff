#!/usr/bin/env bash
set -u

cd "$(dirname "$0")/.."
python="${PYTHON_EXE:-python3}"
out=build/tb
mkdir -p "$out/logs"

# RUNS (the same list as bench.plusargs in design.json)
runs=(
    "+test=workload"
    "+test=slot8"
    "+test=lockloss +then=pause,smslow,smhold,restart,idle"
    "+test=dr1"
    "+test=gaps"
    "+test=epoch"
    "+test=silent"
    "+test=ppm"
    "+test=spi_table +then=table_reset"
    "+test=sm_resets +then=resets"
    "+test=bist"
    "+test=bist +bist_fault"
)
period_ns=$("$python" -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])')

# BUILD
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
rtl=$("$python" -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
models=(
    "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
    "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
    "$kit/sg13g2_io/verilog/sg13g2_io.v"
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
    tb/RM_IHPSG13_2P_256x16_c2_bm_bist.v
    tb/RM_IHPSG13_1P_1024x16_c2_bm_bist.v
)
bench=(tb/tdc_driver.sv tb/spi_master.sv tb/sm_monitor.sv tb/pcr_tb.sv)

# The macros' kit models are replaced by tb/RM_IHPSG13_1P_1024x16_c2_bm_bist.v and the wrapper
# tb/RM_IHPSG13_2P_256x16_c2_bm_bist.v around the kit's 2P core, which plant faults with +bist_fault.
# The pad models declare their pad pin inout, which Verilator reports as ASSIGNIN on pcr_chip's inputs.
if ! verilator --binary --timing -DFUNCTIONAL -Wno-fatal -Wno-lint -Wno-style -Wno-ASSIGNIN --timescale 1ns/1ps \
        --top-module pcr_tb --Mdir "$out/obj" -o pcr_tb -j 0 \
        "${models[@]}" $rtl "${bench[@]}" > "$out/logs/build.log" 2>&1; then
    tail -30 "$out/logs/build.log"
    echo "BUILD FAIL (see $out/logs/build.log)"
    exit 1
fi

# RUN
# Runs are named by their plusargs (test=bist,bist_fault); arguments pick runs by any part of the name.
selected=()
for run in "${runs[@]}"; do
    name=$(echo "$run" | tr -d '+' | tr ' ' ',')
    if [ $# -eq 0 ]; then
        selected+=("$run")
    fi
    for pick in "$@"; do
        case ",${name#test=}," in
            *",$pick,"*) selected+=("$run") ;;
        esac
    done
done

failed=0
total=0
printf '%-28s %-6s %8s  %s\n' run result seconds figures
for run in "${selected[@]}"; do
    name=$(echo "$run" | tr -d '+' | tr ' ' ',')
    log="$out/logs/${name//=/-}.log"
    start=$(date +%s.%N)
    # shellcheck disable=SC2086
    "$out/obj/pcr_tb" $run "+period_ns=$period_ns" > "$log" 2>&1
    end=$(date +%s.%N)
    seconds=$(echo "$end - $start" | bc)
    total=$(echo "$total + $seconds" | bc)
    verdict=$(grep -E '^BENCH (PASS|FAIL)' "$log" | tail -1)
    if [ "$verdict" = "BENCH PASS" ] && ! grep -q -E '^(ERROR|BENCH FAIL)' "$log"; then
        result=PASS
    else
        result=FAIL
        failed=$((failed + 1))
    fi
    figures=$(grep '^FIGURE' "$log" | cut -d' ' -f2- | paste -sd ';' -)
    printf '%-28s %-6s %8.2f  %s\n' "$name" "$result" "$seconds" "$figures"
done
printf '%-28s %-6s %8.2f\n' total "$([ $failed -eq 0 ] && echo PASS || echo FAIL)" "$total"
[ $failed -eq 0 ]
