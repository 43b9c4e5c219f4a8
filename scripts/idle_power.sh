#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/.."

# ARGUMENTS
# The simulator command comes from the make include, with {files}, {top},
# {seed}, {activity}, {scope} and {from_ps} standing for the file list, the
# bench, the seed, the activity file, the recorded instance and the time from
# which it is recorded. The timer and extractor commands run a Tcl file
# given last. Windows not given are taken from a run of the RTL.
usage="usage: scripts/idle_power.sh --simulator COMMAND --timer COMMAND --extractor COMMAND --rtl 'FILES'
       [--top-netlist FILE] [--top-def FILE] [--netlist FILE] [--def FILE]
       [--busy-window FROM:TO] [--idle-window FROM:TO] [--limit PERCENT] [--work DIR]"
simulator=""
timer=""
extractor=""
top_netlist=build/chios_smon/final.v
top_def=build/chios_smon/final.def
netlist=build/smon_antenna/final.v
def=build/smon_antenna/final.def
busy_window=""
idle_window=""
limit=15
work=build/idle_power
rtl=""
plusargs="+test=workload +seed=1"
seed=1
while [ $# -gt 0 ]; do
  case $1 in
    --simulator) simulator=${2:-}; shift 2 || shift ;;
    --timer) timer=${2:-}; shift 2 || shift ;;
    --extractor) extractor=${2:-}; shift 2 || shift ;;
    --top-netlist) top_netlist=${2:-}; shift 2 || shift ;;
    --top-def) top_def=${2:-}; shift 2 || shift ;;
    --netlist) netlist=${2:-}; shift 2 || shift ;;
    --def) def=${2:-}; shift 2 || shift ;;
    --busy-window) busy_window=${2:-}; shift 2 || shift ;;
    --idle-window) idle_window=${2:-}; shift 2 || shift ;;
    --limit) limit=${2:-}; shift 2 || shift ;;
    --work) work=${2:-}; shift 2 || shift ;;
    --rtl) rtl=${2:-}; shift 2 || shift ;;
    *) echo "$usage"; exit 2 ;;
  esac
done

fail() {
  echo "FAIL idle-power: $*" | tee -a "$work/verdict.txt"
  exit 1
}

mkdir -p "$work/cells"
rm -f "$work"/*.saif "$work"/*.saif.json "$work"/*.power "$work"/*_cells.tsv "$work"/*.log "$work/verdict.txt"
[ -n "$simulator" ] || fail "no simulator command given"
[ -n "$timer" ] && [ -n "$extractor" ] || fail "no timer or extractor command given"
[ -n "$rtl" ] || fail "no RTL files given"
window_pattern='^[0-9.]+:[0-9.]+$'
for window in ${busy_window:+"$busy_window"} ${idle_window:+"$idle_window"}; do
  [[ $window =~ $window_pattern ]] || fail "a window is FROM:TO in ns, not '$window'"
done
stdcell=${FLOW_HOME:-}/platforms/asap7/verilog/stdcell
for file in "$top_netlist" "$top_def" "$netlist" "$def" $rtl tb/chios_smon_tb.sv model/smon_model_pkg.sv \
    scripts/idle_power_tb.sv model/cells/ICGx2_ASAP7_75t_L.v "$stdcell/empty.v"; do
  [ -f "$file" ] || fail "missing file $file"
done
clocks=$(python3 -c 'import json
for clock in json.load(open("designs/chios_smon.json"))["clocks"]:
    print("--clock " + clock["port"] + ":" + str(clock["period_ns"]))') || fail "no clock periods in designs/chios_smon.json"
period_ns=$(python3 -c 'import json; print(json.load(open("designs/chios_smon.json"))["clocks"][0]["period_ns"])')

# SNAPSHOT
# The layouts can be rewritten while this runs, so the netlists and DEFs are
# copied first and every later step reads the copies.
note="top $top_netlist with its partitions as $netlist, parasitics extracted from $top_def and $def"
cp "$top_netlist" "$work/chios_smon.v"
cp "$top_def" "$work/chios_smon.def"
cp "$netlist" "$work/smon_antenna.v"
cp "$def" "$work/smon_antenna.def"

# PARASITICS
for level in chios_smon smon_antenna; do
  LEVEL=$level DEF_FILE=$work/$level.def SPEF_FILE=$work/$level.spef \
    $extractor scripts/extract_parasitics.tcl > "$work/${level}_extract.log" 2>&1 \
    || { tail -n 20 "$work/${level}_extract.log"; fail "no parasitics for $level"; }
done

# CELL MODELS
# The kit ships models of its RVT cells only. LVT and SLVT copies are made by
# renaming the modules, which have the same function. The project's own model
# of the LVT clock gate takes the place of the kit's.
models=()
for original in "$stdcell"/asap7sc7p5t_*_RVT_*.v "$stdcell/empty.v"; do
  models+=("$original")
  for vt in L SL; do
    name=$(basename "$original" | sed "s/RVT/${vt}VT/; s/empty/empty_${vt}/")
    sed -E "s/_ASAP7_75t_R\b/_ASAP7_75t_${vt}/g; /^module ICGx2_ASAP7_75t_L\b/,/^endmodule/d" "$original" \
      > "$work/cells/$name"
    models+=("$work/cells/$name")
  done
done

# FILE LISTS
bench=(model/smon_model_pkg.sv +incdir+tb tb/chios_smon_tb.sv scripts/idle_power_tb.sv)
printf '%s\n' "${bench[@]}" $rtl model/macros/*.v model/cells/*.v > "$work/rtl.f"
printf '%s\n' "${bench[@]}" "$work/chios_smon.v" "$work/smon_antenna.v" model/macros/*.v model/cells/*.v \
  "${models[@]}" > "$work/netlist.f"

# RUNS
# simulate FILE_LIST NAME FROM_NS [TO_NS]: one run of the workload, with the
# design's activity recorded from FROM_NS to TO_NS or to the end.
simulate() {
  local list=$1 name=$2 from_ns=$3 to_ns=${4:-}
  local from_ps
  from_ps=$(python3 -c "print(round($from_ns * 1000))")
  local command_line=${simulator//\{files\}/$list}
  command_line=${command_line//\{top\}/idle_power_tb}
  command_line=${command_line//\{seed\}/$seed}
  command_line=${command_line//\{activity\}/$work/$name.saif}
  command_line=${command_line//\{scope\}/idle_power_tb.bench.dut}
  command_line=${command_line//\{from_ps\}/$from_ps}
  read -r -a command <<< "$command_line $plusargs +period_ns=$period_ns${to_ns:+ +window_end_ns=$to_ns}"
  echo "${command[*]}" > "$work/$name.command"
  local started=$SECONDS
  "${command[@]}" > "$work/$name.log" 2>&1
  local status=$?
  if [ $status -ne 0 ] || grep -q -E 'BENCH FAIL' "$work/$name.log"; then
    grep -m 5 -E 'BENCH FAIL|rror' "$work/$name.log"
    fail "the $name run ended with exit $status or a bench failure (log $work/$name.log)"
  fi
  [ -s "$work/$name.saif" ] || fail "the $name run wrote no activity (log $work/$name.log)"
  echo "  $name run: $((SECONDS - started)) s"
}

figure() {
  sed -n "s/^FIGURE $1 //p" "$2" | tail -n 1
}

# WINDOWS
# The busy window is the capture, from the trigger to the freeze, and the
# idle window the bench's own stretch with valid low.
reference=()
if [ -z "$busy_window" ] || [ -z "$idle_window" ]; then
  echo "finding the windows in a run of the RTL"
  simulate "$work/rtl.f" figures 0
  reference=(--reference "$work/figures.log")
  for window in busy idle; do
    if [ $window = busy ]; then names="capture_start_ns capture_end_ns"; else names="idle_start_ns idle_end_ns"; fi
    read -r first last <<< "$names"
    start=$(figure "$first" "$work/figures.log")
    end=$(figure "$last" "$work/figures.log")
    [ -n "$start" ] && [ -n "$end" ] || fail "the bench printed no $window window (log $work/figures.log)"
    if [ $window = busy ] && [ -z "$busy_window" ]; then
      busy_window=$start:$end
      reference+=(--from-reference busy)
    elif [ $window = idle ] && [ -z "$idle_window" ]; then
      idle_window=$start:$end
      reference+=(--from-reference idle)
    fi
  done
fi

# ACTIVITY
for window in busy idle; do
  if [ $window = busy ]; then range=$busy_window; else range=$idle_window; fi
  echo "recording the design from ${range%%:*} to ${range##*:} ns on the routed netlists ($window)"
  simulate "$work/netlist.f" "$window" "${range%%:*}" "${range##*:}"
  python3 scripts/idle_power.py pins --top-netlist "$work/chios_smon.v" --partition-netlist "$work/smon_antenna.v" \
    --activity "$work/$window.saif" --scope idle_power_tb/bench/dut --out "$work/${window}_pins.saif" || fail "the $window activity does not match the netlists"
done

# POWER
echo "power of both windows in the timer"
started=$SECONDS
TOP_NETLIST=$work/chios_smon.v TOP_SPEF=$work/chios_smon.spef \
  PARTITION_NETLIST=$work/smon_antenna.v PARTITION_SPEF=$work/smon_antenna.spef \
  SCOPE=idle_power_tb/bench/dut WORK=$work WINDOWS="busy idle" \
  $timer scripts/idle_power.tcl > "$work/power.log" 2>&1 \
  || { tail -n 20 "$work/power.log"; fail "the timer stopped (log $work/power.log)"; }
for window in busy idle; do
  [ -s "$work/$window.power" ] && [ -s "$work/${window}_cells.tsv" ] \
    || fail "no power for the $window window (log $work/power.log)"
done
echo "  timer: $((SECONDS - started)) s"

# VERDICT
python3 scripts/idle_power.py verdict --work "$work" --busy-window "$busy_window" --idle-window "$idle_window" \
  $clocks --limit "$limit" "${reference[@]}" --minutes "$(((SECONDS + 30) / 60))" \
  --note "$note" | tee "$work/verdict.txt"
exit "${PIPESTATUS[0]}"
