#!/usr/bin/env bash
set -euo pipefail

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${UNIT_BUILD:-$root/build/timing_loop/unit}
python=${PYTHON_EXE:-python3}
tests=${*:-slot_loop symbol_lock}

declare -A sources=(
  [slot_loop]="rtl/slot_loop.sv rtl/mult_pipe.sv rtl/prefix_adder.sv"
  [symbol_lock]="rtl/symbol_lock.sv"
)

status=0
for name in $tests; do
  work=$build/$name
  rm -rf "$work"
  mkdir -p "$work"
  "$python" "$root/tests/unit/${name}_ref.py" "$work"
  files=()
  for file in ${sources[$name]}; do
    files+=("$root/$file")
  done
  verilator --binary --timing -Wno-fatal -Wno-PINCONNECTEMPTY --top-module "${name}_tb" \
    -Mdir "$work/obj" -o "${name}_tb" "${files[@]}" "$root/tests/unit/${name}_tb.sv" > "$work/build.log" 2>&1 \
    || { echo "FAIL $name: Verilator build failed, see $work/build.log"; status=1; continue; }
  if "$work/obj/${name}_tb" +dir="$work" | tee "$work/run.log" | grep -q "^PASS $name"; then
    grep "^PASS" "$work/run.log"
  else
    grep -E "ERROR|FAIL|Error" "$work/run.log" | head -20 || true
    echo "FAIL $name"
    status=1
  fi
done
exit $status
