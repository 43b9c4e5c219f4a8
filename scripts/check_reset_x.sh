#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/.."

# ARGUMENTS
# The simulator command comes from the make include, with {files}, {top} and
# {seed} standing for the file list, the bench and the seed. Without
# --netlist the files are the RTL of the whole design. With it they are the
# models of the macros and cells that the partition's netlist instantiates.
usage="usage: scripts/check_reset_x.sh --simulator COMMAND [--seed N] [--netlist NETLIST] FILE..."
simulator=""
seed=1
netlist=""
while [ $# -gt 0 ]; do
  case $1 in
    --simulator) simulator=${2:-}; shift 2 || shift ;;
    --seed) seed=${2:-}; shift 2 || shift ;;
    --netlist) netlist=${2:-}; shift 2 || shift ;;
    -*) echo "$usage"; exit 2 ;;
    *) break ;;
  esac
done

if [ -n "$netlist" ]; then
  label="reset-x netlist"
else
  label="reset-x"
fi

fail() {
  echo "FAIL $label: $*"
  exit 1
}

[ -n "$simulator" ] || fail "no simulator command given ($usage)"
[ $# -gt 0 ] || fail "no files given ($usage)"

# FILE LIST
if [ -n "$netlist" ]; then
  work=build/ownchecks/reset_x_netlist
  top=smon_antenna_reset_x_tb
  [ -f "$netlist" ] || fail "missing netlist $netlist"
  mkdir -p "$work"
  rm -f "$work/files.f" "$work/clock_gates.svh" "$work/run.log"
  models=()
  for file in "$@"; do
    models+=(--model "$file")
  done
  python3 tests/reset_x/netlist_files.py "$netlist" --top smon_antenna --bench tests/reset_x/$top.sv \
    --work "$work" "${models[@]}" > "$work/setup.log" 2>&1
  status=$?
  grep -v '^CLOCK GATES' "$work/setup.log"
  [ "$status" -eq 0 ] || fail "no file list for $netlist"
  listed=$(sed -n 's/^CLOCK GATES \([0-9][0-9]*\)$/\1/p' "$work/setup.log")
  [ -n "$listed" ] || fail "no count of clock gates in $work/setup.log"
else
  work=build/ownchecks/reset_x
  top=chios_smon_reset_x_tb
  mkdir -p "$work"
  files=("$@" model/macros/*.v model/cells/ICGx2_ASAP7_75t_L.v tests/reset_x/$top.sv)
  for file in "${files[@]}"; do
    [ -f "$file" ] || fail "missing file $file"
  done
  printf '%s\n' "${files[@]}" > "$work/files.f"
fi

# RUN
command_line=${simulator//\{files\}/$work/files.f}
command_line=${command_line//\{top\}/$top}
command_line=${command_line//\{seed\}/$seed}
read -r -a command <<< "$command_line"
echo "${command[*]}" > "$work/command.txt"
start=$SECONDS
"${command[@]}" > "$work/run.log" 2>&1
status=$?
seconds=$((SECONDS - start))

# VERDICT
# The bench prints its own verdict last. An error of the run or of the
# design's assertions fails the check even after a PASS line. The netlist's
# bench must have checked exactly the gates listed from the netlist.
grep -E '^[0-9.]+ ns: ' "$work/run.log" | head -n 30
result=$(grep -o -E 'RESET X (PASS|FAIL).*' "$work/run.log" | tail -n 1)
errors=$(grep -c -i -E 'error:|fatal:' "$work/run.log")
if [ -n "$netlist" ] && [[ $result == "RESET X PASS"* ]]; then
  checked=$(sed -n 's/^RESET X PASS: \([0-9][0-9]*\) clock gates .*/\1/p' <<< "$result")
  if [ "$checked" != "$listed" ]; then
    fail "the bench checked ${checked:-an unread number of} clock gates, the netlist has $listed (log $work/run.log)"
  fi
fi
if [ "$status" -eq 0 ] && [ "$errors" -eq 0 ] && [[ $result == "RESET X PASS"* ]]; then
  echo "PASS $label: ${result#RESET X PASS: } (seed $seed${netlist:+, $netlist}, $seconds s)"
  exit 0
fi
grep -v 'RESET X' "$work/run.log" | grep -m 5 -i -E 'error:|fatal:'
result=${result:-RESET X FAIL: no verdict line}
fail "${result#RESET X FAIL: }, simulator exit $status (log $work/run.log)"
