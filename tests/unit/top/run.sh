#!/bin/sh
set -e
root=$(cd "$(dirname "$0")/../../.." && pwd)
work=${BUILD_DIR:-$root/build}/unit/top
mkdir -p "$work"
cd "$root"
verilator --binary --timing -j 4 --assert -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" -Wno-fatal -Wno-lint -Wno-style \
  --top-module tb -Mdir "$work/obj" -o tb_top \
  tests/unit/top/standin_pkg.sv \
  model/cells/ICGx2_ASAP7_75t_L.v \
  tests/unit/top/antenna_standin.sv \
  rtl/common/smon_clock_gate.sv \
  rtl/common/smon_reset_sync.sv \
  rtl/common/smon_sync.sv \
  rtl/top/smon_spine_port.sv \
  rtl/top/smon_stream_fifo.sv \
  rtl/top/smon_north_io.sv \
  rtl/top/smon_readout_control.sv \
  rtl/top/smon_trigger.sv \
  rtl/top/smon_frame_control.sv \
  rtl/top/smon_config_master.sv \
  rtl/top/smon_registers.sv \
  rtl/top/smon_bridge_apb.sv \
  rtl/top/smon_bridge_main.sv \
  rtl/top/chios_smon.sv \
  tests/unit/top/tb_chios_smon.sv > "$work/build.log" 2>&1 || { cat "$work/build.log"; exit 1; }
"$work/obj/tb_top" +verilator+quiet | tee "$work/run.log"
grep -qx "BENCH PASS" "$work/run.log" && ! grep -q "BENCH FAIL" "$work/run.log"
