#!/usr/bin/env bash
set -u

cd "$(dirname "$0")/../.."
variant=good
if [ "${1:-}" = "--bad" ]; then
    variant=bad
fi
out=build/xreset/$variant
mkdir -p "$out"

fail() {
    echo "XRESET FAIL $variant: $*"
    exit 1
}

# TOOLS AND FILES
for tool in iverilog vvp python3 timeout; do
    command -v "$tool" >/dev/null || fail "missing tool $tool"
done
[ -n "${PDK_ROOT:-}" ] || fail "PDK_ROOT is not set"
kit=$PDK_ROOT/ihp-sg13g2/libs.ref
models=(
    "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
    "$kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
    "$kit/sg13g2_io/verilog/sg13g2_io.v"
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_256x16_c2_bm_bist.v"
    "$kit/sg13g2_sram/verilog/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
    tb/RM_IHPSG13_1P_1024x16_c2_bm_bist.v
)
rtl=$(python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))') || fail "cannot read design.json"
[ -n "$rtl" ] || fail "design.json lists no files"
for file in "${models[@]}" $rtl tests/xreset/xreset_tb.sv; do
    [ -f "$file" ] || fail "missing $file"
done

# BROKEN COPY
# The bad variant drops the reset of lock_slot_q, so lock_slot stays X until a lock window ends.
symbol_lock=rtl/symbol_lock.sv
if [ "$variant" = bad ]; then
    symbol_lock=$out/symbol_lock.sv
    sed "/if (!rst_ni) begin/{n;/^ *lock_slot_q <= 1'b0;\$/d}" rtl/symbol_lock.sv > "$symbol_lock"
    cmp -s rtl/symbol_lock.sv "$symbol_lock" && fail "the broken copy of rtl/symbol_lock.sv is unchanged"
fi

sources=()
for file in $rtl; do
    case $file in
        rtl/symbol_lock.sv) sources+=("$symbol_lock") ;;
        *) sources+=("$file") ;;
    esac
done

# BUILD
if ! timeout 120 iverilog -g2012 -DFUNCTIONAL -s xreset_tb -o "$out/xreset.vvp" \
        "${models[@]}" "${sources[@]}" tests/xreset/xreset_tb.sv > "$out/build.log" 2>&1; then
    grep -v '^.*: sorry: ' "$out/build.log" | tail -20
    fail "build (see $out/build.log)"
fi

# RUNS
failed=0
for bist_mode in 0 1; do
    log=$out/bist_mode$bist_mode.log
    plusargs=()
    [ "$bist_mode" = 1 ] && plusargs=(+bist_mode)
    timeout 120 vvp -n "$out/xreset.vvp" "${plusargs[@]}" > "$log" 2>&1
    status=$?
    grep -E '^(X at|XRESET)' "$log"
    if [ $status -ne 0 ] || ! grep -q "^XRESET PASS bist_mode=$bist_mode" "$log"; then
        echo "XRESET FAIL $variant bist_mode=$bist_mode: exit status $status (see $log)"
        failed=1
    fi
done

if [ $failed -ne 0 ]; then
    fail "an output was unknown or a run did not finish"
fi
echo "XRESET PASS $variant"
