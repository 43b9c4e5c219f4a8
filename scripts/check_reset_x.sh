#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/.."

# ARGUMENTS
# The simulator command comes from the make include, with {files}, {top} and
# {seed} standing for the file list, the bench and the seed.
usage="usage: scripts/check_reset_x.sh --simulator COMMAND [--seed N] RTL_FILE..."
simulator=""
seed=1
while [ $# -gt 0 ]; do
  case $1 in
    --simulator) simulator=${2:-}; shift 2 || shift ;;
    --seed) seed=${2:-}; shift 2 || shift ;;
    -*) echo "$usage"; exit 2 ;;
    *) break ;;
  esac
done

fail() {
  echo "FAIL reset-x: $*"
  exit 1
}

[ -n "$simulator" ] || fail "no simulator command given ($usage)"
[ $# -gt 0 ] || fail "no RTL files given ($usage)"

# FILE LIST
work=build/ownchecks/reset_x
bench=tests/reset_x/chios_smon_reset_x_tb.sv
mkdir -p "$work"
files=("$@" model/macros/*.v model/cells/ICGx2_ASAP7_75t_L.v "$bench")
for file in "${files[@]}"; do
  [ -f "$file" ] || fail "missing file $file"
done
printf '%s\n' "${files[@]}" > "$work/files.f"

# RUN
command_line=${simulator//\{files\}/$work/files.f}
command_line=${command_line//\{top\}/chios_smon_reset_x_tb}
command_line=${command_line//\{seed\}/$seed}
read -r -a command <<< "$command_line"
echo "${command[*]}" > "$work/command.txt"
"${command[@]}" > "$work/run.log" 2>&1
status=$?

# VERDICT
# The bench prints its own verdict last. An error of the run or of the
# design's assertions fails the check even after a PASS line.
grep -E '^[0-9.]+ ns: ' "$work/run.log" | head -n 30
result=$(grep -o -E 'RESET X (PASS|FAIL).*' "$work/run.log" | tail -n 1)
errors=$(grep -c -i -E 'error:|fatal:' "$work/run.log")
if [ "$status" -eq 0 ] && [ "$errors" -eq 0 ] && [[ $result == "RESET X PASS"* ]]; then
  echo "PASS reset-x: ${result#RESET X PASS: } (seed $seed)"
  exit 0
fi
grep -v 'RESET X' "$work/run.log" | grep -m 5 -i -E 'error:|fatal:'
fail "${result#RESET X FAIL: }${result:+, }simulator exit $status (log $work/run.log)"
