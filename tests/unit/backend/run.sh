#!/bin/sh
set -e
root=$(cd "$(dirname "$0")/../../.." && pwd)
out=${BUILD_DIR:-$root/build}/unit/backend
mkdir -p "$out"

common="$root/model/smon_model_pkg.sv $root/model/cells/ICGx2_ASAP7_75t_L.v $root/rtl/common/smon_clock_gate.sv"
macros="$root/model/macros/*.v"
memories="$root/rtl/memory/*.sv"

run() {
  bench=$1
  shift
  verilator --binary --timing --assert -j 4 -Wno-fatal -Wno-lint -Wno-style \
    --Mdir "$out/$bench" --top-module "$bench" -o "$bench" \
    $common "$@" "$root/tests/unit/backend/$bench.sv" > "$out/$bench.build.log" 2>&1 \
    || { tail -n 30 "$out/$bench.build.log"; echo "FAIL $bench: build"; return 1; }
  "$out/$bench/$bench" +verilator+seed+${SEED:-1} > "$out/$bench.log" 2>&1 || true
  tail -n 5 "$out/$bench.log"
  grep -q "^PASS $bench" "$out/$bench.log" && ! grep -q "%Error" "$out/$bench.log"
}

passed=0
failed=0
for bench in tb_power_log tb_statistics tb_spectrogram tb_antenna_smoke tb_antenna_capture; do
  case $bench in
    tb_power_log) sources="$root/rtl/antenna/smon_power_log.sv" ;;
    tb_statistics) sources="$macros $memories $root/rtl/antenna/smon_statistics.sv" ;;
    tb_spectrogram) sources="$macros $memories $root/rtl/antenna/smon_spectrogram.sv" ;;
    tb_antenna_smoke|tb_antenna_capture) sources="$macros $memories $root/rtl/antenna/*.sv" ;;
  esac
  if run $bench $sources; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
  fi
done
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
