#!/usr/bin/env bash
set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
work="$root/build/unit/fft"
mkdir -p "$work"

# The kit's clock gate model is a latch.
verilator --binary --timing --assert -Wno-LATCH \
  --top tb_fft -o tb_fft --Mdir "$work" \
  "$root/model/smon_model_pkg.sv" \
  "$root/model/cells/ICGx2_ASAP7_75t_L.v" \
  "$root/model/macros/fakeregfile_128x64.v" \
  "$root/model/macros/fakeregfile_64x64.v" \
  "$root/model/macros/fakeregfile_32x46.v" \
  "$root/rtl/common/smon_clock_gate.sv" \
  "$root/rtl/memory/smon_regfile_128x64.sv" \
  "$root/rtl/memory/smon_regfile_64x64.sv" \
  "$root/rtl/memory/smon_regfile_32x46.sv" \
  "$root"/rtl/antenna/smon_fft*.sv \
  "$root/tests/unit/fft/tb_fft.sv"

for seed in 1 2 3 4; do
  "$work/tb_fft" "+seed=$seed" | tee "$work/seed$seed.log"
  grep -q '^PASS$' "$work/seed$seed.log"
done
