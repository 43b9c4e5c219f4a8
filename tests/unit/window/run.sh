#!/bin/sh
# Builds and runs the window's unit testbench in Verilator.
set -e
root=$(cd "$(dirname "$0")/../../.." && pwd)
out=${BUILD_DIR:-$root/build}/unit/window
mkdir -p "$out"

# The kit's clock gate model is a latch by design. The window's simulation
# checks arm a flag that starts at 0 from its declaration, which newer lint
# reports as PROCASSINIT; synthesis never reads that block.
printf '`verilator_config\nlint_off -rule LATCH -file "*/ICGx2_ASAP7_75t_L.v"\nlint_off -rule PROCASSINIT -file "*/smon_window.sv"\n' > "$out/lint.vlt"
verilator --lint-only -Wall --top-module smon_window "$out/lint.vlt" \
  "$root/model/cells/ICGx2_ASAP7_75t_L.v" \
  "$root/rtl/common/smon_clock_gate.sv" \
  "$root/model/macros/fakeram7_128x64.v" \
  "$root/model/macros/fakeram_256x64.v" \
  "$root/rtl/memory/smon_ram_128x64.sv" \
  "$root/rtl/memory/smon_ram_256x64.sv" \
  "$root/rtl/antenna/smon_window.sv" > "$out/lint.log" 2>&1 || { cat "$out/lint.log"; exit 1; }

verilator --binary --timing --assert --timescale 1ns/1ps -j 4 -Wno-fatal \
  --Mdir "$out/obj" --top-module tb_window -o tb_window \
  "$root/model/smon_model_pkg.sv" \
  "$root/model/cells/ICGx2_ASAP7_75t_L.v" \
  "$root/model/macros/fakeram7_128x64.v" \
  "$root/model/macros/fakeram_256x64.v" \
  "$root/rtl/common/smon_clock_gate.sv" \
  "$root/rtl/memory/smon_ram_128x64.sv" \
  "$root/rtl/memory/smon_ram_256x64.sv" \
  "$root/rtl/antenna/smon_window.sv" \
  "$root/tests/unit/window/tb_window.sv" > "$out/build.log" 2>&1 || { tail -n 30 "$out/build.log"; exit 1; }

"$out/obj/tb_window" | tee "$out/run.log"
grep -q "^PASS tb_window" "$out/run.log"
