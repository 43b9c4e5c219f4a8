#!/usr/bin/env bash
set -u

cd "$(dirname "$0")/.."
build=build/bench
mkdir -p "$build/logs"

# FILE LIST
design=designs/chios_smon.json
if [ -f "$design" ]; then
  read -r -d '' list_files <<'EOF'
import glob, json, sys
design = json.load(open(sys.argv[1]))
bench = design.get("bench") or {}
files = list(design.get("files") or [])
# macro and cell models come from the sign-off configuration, not from the RTL list
for pattern in ("model/macros/*.v", "model/cells/*.v"):
    files += [f for f in sorted(glob.glob(pattern)) if f not in files]
extra = list(bench.get("files") or [])
if "model/smon_model_pkg.sv" not in files + extra:
    extra.insert(0, "model/smon_model_pkg.sv")
if "tb/chios_smon_tb.sv" not in extra:
    extra.append("tb/chios_smon_tb.sv")
print(" ".join(files + [f for f in extra if f not in files]))
print(" ".join("-I" + d for d in (bench.get("inc") or ["tb"])))
clocks = design.get("clocks") or []
print(clocks[0]["period_ns"] if clocks else 0.8889)
EOF
  mapfile -t settings < <(python3 -c "$list_files" "$design")
  files=${settings[0]}
  includes=${settings[1]}
  period=${settings[2]}
else
  files="$(ls rtl/common/*.sv rtl/memory/*.sv rtl/antenna/*.sv rtl/top/*.sv model/macros/*.v model/cells/*.v | tr '\n' ' ') model/smon_model_pkg.sv tb/chios_smon_tb.sv"
  period=0.8889
  includes=-Itb
fi

# BUILD
echo "building the bench"
# shellcheck disable=SC2086
if ! verilator --binary --timing --timescale 1ns/1ps -Wno-fatal -j 4 --top-module chios_smon_tb $includes \
     $files --Mdir "$build/obj" -o chios_smon_tb > "$build/build.log" 2>&1; then
  grep -E "%Error" "$build/build.log" | head -20
  echo "bench build failed, see $build/build.log"
  echo "0 passed, 1 failed"
  exit 1
fi

# RUNS
passed=0
failed=0
total_start=$(date +%s.%N)
while read -r plusargs; do
  [ -z "$plusargs" ] && continue
  name=$(echo "$plusargs" | sed 's/^+//; s/ +/,/g')
  log="$build/logs/$name.log"
  start=$(date +%s.%N)
  # shellcheck disable=SC2086
  "$build/obj/chios_smon_tb" $plusargs "+period_ns=$period" > "$log" 2>&1
  status=$?
  seconds=$(echo "$(date +%s.%N) - $start" | bc)

  # the simulator's own closing report lines start with "- "
  last=$(grep -v '^- ' "$log" | tail -n 1)
  if [ $status -eq 0 ] && [ "$last" = "BENCH PASS" ] \
     && ! grep -q -E 'BENCH FAIL|%Error|Assertion failed' "$log"; then
    passed=$((passed + 1))
    printf 'PASS %-32s %6.1f s\n' "$name" "$seconds"
  else
    failed=$((failed + 1))
    printf 'FAIL %-32s %6.1f s  %s\n' "$name" "$seconds" \
      "$(grep -m 1 -E 'BENCH FAIL|%Error|Assertion' "$log" | cut -c 1-150)"
  fi
done < tb/runs.txt
total=$(echo "$(date +%s.%N) - $total_start" | bc)

printf 'all runs %.1f s\n' "$total"
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
