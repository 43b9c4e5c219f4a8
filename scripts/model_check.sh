#!/usr/bin/env bash
set -u

cd "$(dirname "$0")/.."
build=build/model_check
mkdir -p "$build"

passed=0
failed=0

# BUILD
if ! verilator --binary --timing -j 4 --top-module smon_model_check -Mdir "$build/obj" \
    -o smon_model_check model/smon_model_pkg.sv model/smon_model_check.sv > "$build/build.log" 2>&1; then
  tail -n 20 "$build/build.log"
  echo "FAIL build (see $build/build.log)"
  echo "0 passed, 1 failed"
  exit 1
fi
binary="$build/obj/smon_model_check"

# NORMAL RUN
# The braces keep the shell's own report of an aborted run off the terminal.
{ "$binary" > "$build/normal.log" 2>&1; } 2> /dev/null
status=$?
grep -E '^CHECK (PASS|FAIL)' "$build/normal.log"
passed=$((passed + $(grep -c '^CHECK PASS' "$build/normal.log")))
failed=$((failed + $(grep -c '^CHECK FAIL' "$build/normal.log")))
if ! grep -q '^CHECK DONE' "$build/normal.log"; then
  grep -E 'Error|Fatal' "$build/normal.log" | head -n 5
  echo "FAIL normal run stopped before the last check, status $status"
  failed=$((failed + 1))
elif [ "$status" -ne 0 ] && [ "$failed" -eq 0 ]; then
  grep -E 'Error|Fatal' "$build/normal.log" | head -n 5
  echo "FAIL normal run ended with status $status"
  failed=$((failed + 1))
fi

# FAULT RUNS
# A fault run passes when the self-check it corrupts stops with an error.
{ "$binary" +inject=twiddle > "$build/fault_twiddle.log" 2>&1; } 2> /dev/null
status=$?
if [ "$status" -ne 0 ] && grep -q '^CHECK FAIL fft_random' "$build/fault_twiddle.log"; then
  echo "CHECK PASS fault_twiddle (a conjugated W256^7 fails the DFT comparison)"
  passed=$((passed + 1))
else
  echo "CHECK FAIL fault_twiddle (a conjugated W256^7 was not caught, status $status)"
  failed=$((failed + 1))
fi

{ "$binary" +inject=width > "$build/fault_width.log" 2>&1; } 2> /dev/null
status=$?
if [ "$status" -ne 0 ] && grep -q 'does not fit 20 bits' "$build/fault_width.log"; then
  echo "CHECK PASS fault_width (a 21-bit FFT input raises the width error)"
  passed=$((passed + 1))
else
  echo "CHECK FAIL fault_width (a 21-bit FFT input was not caught, status $status)"
  failed=$((failed + 1))
fi

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ] && [ "$passed" -gt 0 ]
