#!/usr/bin/env bash
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${UNIT_BUILD:-$root/build/timing_loop/unit}
python=${PYTHON_EXE:-python3}
tests=${*:-slot_loop symbol_lock:20 symbol_lock:25 symbol_lock:40 symbol_lock:80}

cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
declare -A sources=(
  [slot_loop]="rtl/slot_loop.sv rtl/mult_pipe.sv rtl/prefix_adder.sv"
  [symbol_lock]="rtl/symbol_lock.sv rtl/clock_gate.sv"
)
declare -A models=(
  [slot_loop]=""
  [symbol_lock]="$cells/sg13g2_udp.v $cells/sg13g2_stdcell.v"
)

# RUN EACH TEST
# A test passes only when its binary prints its PASS line; a failed build or reference counts as a failure.
status=0
for test in $tests; do
  name=${test%%:*}
  hypotheses=${test#*:}
  work=$build/${test/:/_}
  rm -rf "$work"
  mkdir -p "$work"
  reference=("$python" "$root/tests/unit/${name}_ref.py" "$work")
  parameters=()
  if [[ $test == *:* ]]; then
    reference+=("$hypotheses")
    parameters+=("-GHYPOTHESES=$hypotheses")
  fi
  if ! "${reference[@]}"; then
    echo "FAIL $test: reference failed"
    status=1
    continue
  fi
  files=()
  for file in ${sources[$name]}; do
    files+=("$root/$file")
  done
  for file in ${models[$name]}; do
    files+=("$file")
  done
  if ! verilator --binary --timing -DFUNCTIONAL -Wno-fatal -Wno-PINCONNECTEMPTY -Wno-lint -Wno-style -Wno-TIMESCALEMOD \
      "${parameters[@]}" --top-module "${name}_tb" \
      -Mdir "$work/obj" -o "${name}_tb" "${files[@]}" "$root/tests/unit/${name}_tb.sv" > "$work/build.log" 2>&1; then
    echo "FAIL $test: Verilator build failed, see $work/build.log"
    status=1
    continue
  fi
  "$work/obj/${name}_tb" +dir="$work" > "$work/run.log" 2>&1 || true
  if grep -q "^PASS $name" "$work/run.log"; then
    grep "^PASS" "$work/run.log"
  else
    grep -E "ERROR|FAIL|expected|Error" "$work/run.log" | head -20 || true
    echo "FAIL $test"
    status=1
  fi
done
exit $status
