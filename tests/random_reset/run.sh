#!/usr/bin/env bash
set -u

cd "$(dirname "$0")/../.."
variant=good
if [ "${1:-}" = "--bad" ]; then
    variant=bad
fi
out=${OUT:-build/random_reset}/$variant
threads=${THREADS:-4}
mkdir -p "$out"

fail() {
    echo "RANDOM RESET FAIL $variant: $*"
    exit 1
}

# TOOLS AND FILES
for tool in verilator python3 timeout; do
    command -v "$tool" >/dev/null || fail "missing tool $tool"
done
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
models=(
    "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
    "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
    "$kit/sg13g2_io/verilog/sg13g2_io.v"
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
    tb/RM_IHPSG13_2P_256x16_c2_bm_bist.v
    tb/RM_IHPSG13_1P_1024x16_c2_bm_bist.v
)
rtl=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))') || fail "cannot read design.json"
[ -n "$rtl" ] || fail "design.json lists no files"
for file in "${models[@]}" $rtl tb/spi_master.sv tests/random_reset/random_reset_tb.sv; do
    [ -f "$file" ] || fail "missing $file"
done

# BROKEN COPY
# The bad variant gives every clock gate its enable alone, so gated registers see no edge in reset.
clock_gate=rtl/clock_gate.sv
if [ "$variant" = bad ]; then
    clock_gate=$out/clock_gate.sv
    sed 's/^\( *\.GATE *\)(enable_i | ~rst_ni)/\1(enable_i)/' rtl/clock_gate.sv > "$clock_gate"
    cmp -s rtl/clock_gate.sv "$clock_gate" && fail "the broken copy of rtl/clock_gate.sv is unchanged"
fi

sources=()
for file in $rtl; do
    case $file in
        rtl/clock_gate.sv) sources+=("$clock_gate") ;;
        *) sources+=("$file") ;;
    esac
done

# BUILD
# Every variable without an initial value starts from the run's random seed, or all ones.
if ! timeout 900 verilator --binary --timing -DFUNCTIONAL -Wno-fatal -Wno-lint -Wno-style -Wno-ASSIGNIN \
        --timescale 1ns/1ps --x-initial unique --x-assign unique \
        --top-module random_reset_tb --Mdir "$out/obj" -o random_reset_tb -j "$threads" \
        "${models[@]}" "${sources[@]}" tb/spi_master.sv tests/random_reset/random_reset_tb.sv \
        > "$out/build.log" 2>&1; then
    tail -20 "$out/build.log"
    fail "build (see $out/build.log)"
fi

# RUNS
starts=("+verilator+rand+reset+2 +verilator+seed+1" "+verilator+rand+reset+2 +verilator+seed+2"
        "+verilator+rand+reset+2 +verilator+seed+3" "+verilator+rand+reset+2 +verilator+seed+4"
        "+verilator+rand+reset+1")
failed=0
for mode in func bist; do
    for start in "${starts[@]}"; do
        name=$(echo "$start" | sed 's/.*seed+/seed/; s/.*reset+1$/ones/')
        log=$out/$mode-$name.log
        plusargs=($start)
        [ "$mode" = bist ] && plusargs+=(+bist_mode)
        timeout 120 "$out/obj/random_reset_tb" "${plusargs[@]}" > "$log" 2>&1
        status=$?
        errors=$(grep -c '^ERROR' "$log")
        if [ $status -eq 0 ] && grep -q '^RANDOM RESET PASS' "$log" && [ "$errors" -eq 0 ]; then
            printf '%-12s PASS\n' "$mode-$name"
        else
            printf '%-12s FAIL  %s errors, first: %s\n' "$mode-$name" "$errors" \
                "$(grep -m1 '^ERROR' "$log" | sed 's/^ERROR: *//')"
            failed=1
        fi
    done
done

[ $failed -eq 0 ] || fail "a register or pin was not at its reset value (see $out)"
echo "RANDOM RESET PASS $variant"
