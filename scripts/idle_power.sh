#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/.."

# ARGUMENTS
# The simulator command comes from the make include, with {files}, {top},
# {seed}, {activity}, {scope} and {from_ps} standing for the file list, the
# bench, the seed, the activity file, the recorded instance and the time from
# which it is recorded. The timer and extractor commands run a Tcl file
# given last.
usage="usage: scripts/idle_power.sh --simulator COMMAND --timer COMMAND --extractor COMMAND
       --busy-window FROM:TO [--idle-window FROM:TO] [--netlist FILE] [--def FILE] [--instance PATH]
       [--limit PERCENT] [--work DIR] [--top-netlist FILE] --rtl 'FILES' --top-rtl 'FILES'"
simulator=""
timer=""
extractor=""
netlist=build/smon_antenna/final.v
def=build/smon_antenna/final.def
top_netlist=""
instance=dut.u_ant0
busy_window=""
idle_window=""
limit=15
work=build/idle_power
rtl=""
top_rtl=""
plusargs="+test=workload +seed=1"
seed=1
while [ $# -gt 0 ]; do
  case $1 in
    --simulator) simulator=${2:-}; shift 2 || shift ;;
    --timer) timer=${2:-}; shift 2 || shift ;;
    --extractor) extractor=${2:-}; shift 2 || shift ;;
    --netlist) netlist=${2:-}; shift 2 || shift ;;
    --def) def=${2:-}; shift 2 || shift ;;
    --top-netlist) top_netlist=${2:-}; shift 2 || shift ;;
    --instance) instance=${2:-}; shift 2 || shift ;;
    --busy-window) busy_window=${2:-}; shift 2 || shift ;;
    --idle-window) idle_window=${2:-}; shift 2 || shift ;;
    --limit) limit=${2:-}; shift 2 || shift ;;
    --work) work=${2:-}; shift 2 || shift ;;
    --rtl) rtl=${2:-}; shift 2 || shift ;;
    --top-rtl) top_rtl=${2:-}; shift 2 || shift ;;
    *) echo "$usage"; exit 2 ;;
  esac
done

fail() {
  echo "FAIL idle-power: $*"
  exit 1
}

[ -n "$simulator" ] || fail "no simulator command given"
[ -n "$timer" ] && [ -n "$extractor" ] || fail "no timer or extractor command given"
[ -n "$busy_window" ] || fail "no busy window given"
[ -n "$rtl" ] || fail "no RTL files given"
window_pattern='^[0-9.]+:[0-9.]+$'
for window in "$busy_window" ${idle_window:+"$idle_window"}; do
  [[ $window =~ $window_pattern ]] || fail "a window is FROM:TO in ns, not '$window'"
done
[ -n "$top_netlist" ] || [ -n "$top_rtl" ] || fail "neither the top's netlist nor its RTL given"
stdcell=${FLOW_HOME:-}/platforms/asap7/verilog/stdcell
for file in "$netlist" "$def" $top_netlist $rtl $top_rtl tb/chios_smon_tb.sv model/smon_model_pkg.sv \
    scripts/idle_power_tb.sv "$stdcell/empty.v"; do
  [ -f "$file" ] || fail "missing file $file"
done
period_ns=$(python3 -c 'import json; print(json.load(open("designs/chios_smon.json"))["clocks"][0]["period_ns"])') \
  || fail "no clock period in designs/chios_smon.json"
mkdir -p "$work/cells"
rm -f "$work"/*.saif "$work"/*.power "$work/verdict.txt"

# SNAPSHOT
# The layout can be rewritten while this runs, so the netlist and DEF are
# copied first and every later step reads the copies.
cp "$netlist" "$work/smon_antenna.v"
cp "$def" "$work/smon_antenna.def"
around_text="the top's RTL"
[ -n "$top_netlist" ] && around_text=$top_netlist
note="$instance simulated as $netlist inside $around_text, parasitics extracted from $def"
netlist=$work/smon_antenna.v
if [ -n "$top_netlist" ]; then
  cp "$top_netlist" "$work/chios_smon.v"
  top_netlist=$work/chios_smon.v
fi
spef=$work/smon_antenna.spef
LEVEL=smon_antenna DEF_FILE=$work/smon_antenna.def SPEF_FILE=$spef \
  $extractor scripts/extract_parasitics.tcl > "$work/extract.log" 2>&1 \
  || { tail -n 20 "$work/extract.log"; fail "no parasitics from $def"; }

# CELL MODELS
# The kit ships models of its RVT cells only. LVT and SLVT copies are made by
# renaming the modules, which have the same function.
models=()
for original in "$stdcell"/asap7sc7p5t_*_RVT_*.v "$stdcell/empty.v"; do
  models+=("$original")
  for vt in L SL; do
    name=$(basename "$original" | sed "s/RVT/${vt}VT/; s/empty/empty_${vt}/")
    sed -E "s/_ASAP7_75t_R\b/_ASAP7_75t_${vt}/g" "$original" > "$work/cells/$name"
    models+=("$work/cells/$name")
  done
done

# FILE LISTS
bench=(model/smon_model_pkg.sv +incdir+tb tb/chios_smon_tb.sv scripts/idle_power_tb.sv)
printf '%s\n' "${bench[@]}" $rtl model/macros/*.v model/cells/*.v > "$work/rtl.f"
if [ -n "$top_netlist" ]; then
  around=$top_netlist
else
  around=$top_rtl
fi
printf '%s\n' "${bench[@]}" $around "$netlist" model/macros/*.v "${models[@]}" > "$work/netlist.f"

# RUNS
# simulate FILE_LIST NAME FROM_NS [TO_NS]: one run of the workload, with the
# instance's activity recorded from FROM_NS to TO_NS or to the end.
simulate() {
  local list=$1 name=$2 from_ns=$3 to_ns=${4:-}
  local from_ps
  from_ps=$(python3 -c "print(round($from_ns * 1000))")
  local command_line=${simulator//\{files\}/$list}
  command_line=${command_line//\{top\}/idle_power_tb}
  command_line=${command_line//\{seed\}/$seed}
  command_line=${command_line//\{activity\}/$work/$name.saif}
  command_line=${command_line//\{scope\}/idle_power_tb.bench.$instance}
  command_line=${command_line//\{from_ps\}/$from_ps}
  read -r -a command <<< "$command_line $plusargs +period_ns=$period_ns${to_ns:+ +window_end_ns=$to_ns}"
  echo "${command[*]}" > "$work/$name.command"
  rm -f "$work/$name.saif"
  "${command[@]}" > "$work/$name.log" 2>&1
  local status=$?
  if [ $status -ne 0 ] || grep -q -E 'BENCH FAIL' "$work/$name.log"; then
    grep -m 5 -E 'BENCH FAIL|rror' "$work/$name.log"
    fail "the $name run ended with exit $status or a bench failure (log $work/$name.log)"
  fi
  [ -s "$work/$name.saif" ] || fail "the $name run wrote no activity (log $work/$name.log)"
}

figure() {
  sed -n "s/^FIGURE $1 //p" "$2" | tail -n 1
}

# WINDOWS
# Without an idle window the bench's own one is taken, from a run of the RTL.
figures=""
if [ -z "$idle_window" ]; then
  figures=--figures
  echo "finding the idle window in a run of the RTL"
  simulate "$work/rtl.f" figures 0
  start=$(figure idle_start_ns "$work/figures.log")
  end=$(figure idle_end_ns "$work/figures.log")
  [ -n "$start" ] && [ -n "$end" ] || fail "the bench printed no idle window (log $work/figures.log)"
  idle_window=$start:$end
fi

# ACTIVITY
for window in busy idle; do
  if [ $window = busy ]; then range=$busy_window; else range=$idle_window; fi
  echo "recording $instance from ${range%%:*} to ${range##*:} ns on the routed netlist ($window)"
  simulate "$work/netlist.f" "$window" "${range%%:*}" "${range##*:}"
done

# POWER
scope=idle_power_tb/bench/${instance//./\/}
for window in busy idle; do
  python3 scripts/idle_power.py pins --netlist "$netlist" --activity "$work/$window.saif" --scope "$scope" \
    --out "$work/${window}_pins.saif" || fail "the $window activity does not match the netlist"
  NETLIST=$netlist SPEF=$spef ACTIVITY=$work/${window}_pins.saif SCOPE=$scope RESULT_FILE=$work/$window.power \
    $timer scripts/idle_power.tcl > "$work/${window}_power.log" 2>&1
  [ -s "$work/$window.power" ] || fail "no power for the $window window (log $work/${window}_power.log)"
done

# VERDICT
python3 scripts/idle_power.py verdict --work "$work" --scope "$scope" --busy-window "$busy_window" \
  --idle-window "$idle_window" --period-ns "$period_ns" --limit "$limit" $figures \
  --note "$note" | tee "$work/verdict.txt"
exit "${PIPESTATUS[0]}"
