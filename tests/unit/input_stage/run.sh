#!/bin/sh
# Builds and runs the input stage's unit testbench in Verilator.
set -e
root=$(cd "$(dirname "$0")/../../.." && pwd)
out=${BUILD_DIR:-$root/build}/unit/input_stage
mkdir -p "$out"

# The kit's clock gate model is a latch by design.
printf '`verilator_config\nlint_off -rule LATCH -file "*/ICGx2_ASAP7_75t_L.v"\n' > "$out/lint.vlt"
verilator --lint-only -Wall --top-module smon_input_stage "$out/lint.vlt" \
  "$root/model/cells/ICGx2_ASAP7_75t_L.v" \
  "$root/rtl/common/smon_clock_gate.sv" \
  "$root/rtl/antenna/smon_input_stage.sv" > "$out/lint.log" 2>&1 || { cat "$out/lint.log"; exit 1; }

verilator --binary --timing --assert --timescale 1ns/1ps -j 4 -Wno-fatal \
  --Mdir "$out/obj" --top-module tb_input_stage -o tb_input_stage \
  "$root/model/cells/ICGx2_ASAP7_75t_L.v" \
  "$root/rtl/common/smon_clock_gate.sv" \
  "$root/rtl/antenna/smon_input_stage.sv" \
  "$root/tests/unit/input_stage/tb_input_stage.sv" > "$out/build.log" 2>&1 || { tail -n 30 "$out/build.log"; exit 1; }

"$out/obj/tb_input_stage" | tee "$out/run.log"
grep -q "^PASS tb_input_stage" "$out/run.log"
