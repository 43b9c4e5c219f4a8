#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/.."
root=$(pwd)

# ARGUMENTS
# The timer, extractor and router commands come from the make include and run
# a Tcl file given last. With --readback-only the views already in OUT are
# read back again and nothing is built.
usage="usage: scripts/handoff.sh --timer COMMAND --extractor COMMAND --layout COMMAND --spares COMMAND --out DIR
       [--work DIR] [--partition DIR] [--top DIR] [--signoff-report FILE] [--readback-only]"
timer=""
extractor=""
layout=""
spares=""
out=""
work=""
signoff_report=build/signoff/chios_smon/report.json
partition=build/smon_antenna
top=build/chios_smon
readback_only=0
while [ $# -gt 0 ]; do
  case $1 in
    --timer) timer=${2:-}; shift 2 || shift ;;
    --extractor) extractor=${2:-}; shift 2 || shift ;;
    --layout) layout=${2:-}; shift 2 || shift ;;
    --spares) spares=${2:-}; shift 2 || shift ;;
    --out) out=${2:-}; shift 2 || shift ;;
    --work) work=${2:-}; shift 2 || shift ;;
    --signoff-report) signoff_report=${2:-}; shift 2 || shift ;;
    --partition) partition=${2:-}; shift 2 || shift ;;
    --top) top=${2:-}; shift 2 || shift ;;
    --readback-only) readback_only=1; shift ;;
    *) echo "$usage"; exit 2 ;;
  esac
done

fail() {
  echo "FAIL handoff: $*"
  exit 1
}

[ -n "$timer" ] && [ -n "$extractor" ] && [ -n "$layout" ] && [ -n "$spares" ] \
  || fail "no timer, extractor, router or spare list command given ($usage)"
[ -n "$out" ] || fail "$usage"
work=${work:-${out}_work}
python=${PYTHON_EXE:-python3}
levels=(smon_antenna chios_smon)
corners=(ss tt ff)
declare -A view_of=([ss]=slow [tt]=typical [ff]=fast)
started=$SECONDS

# One session of a tool, logged; the hand-off stops when a building step fails.
build_step() {
  local log=$1
  shift
  echo "handoff: $(basename "$log" .log)"
  "$@" > "$log" 2>&1 || { tail -n 20 "$log"; fail "$(basename "$log" .log) failed, see $log"; }
}

if [ $readback_only -eq 0 ]; then

  # SNAPSHOT
  # The final databases can be rewritten while this runs, so they are copied
  # first and every later step reads the copies.
  for file in $partition/final.{def,v,gds} $partition/views/smon_antenna.lef \
      $partition/views/smon_antenna_{slow,typical,fast}.lib $top/final.{odb,def,v,gds}; do
    [ -f "$file" ] || fail "missing file $file"
  done
  rm -rf "$work" "$out/smon_antenna" "$out/chios_smon" "$out/readback.txt" "$out/README.txt"
  mkdir -p "$work/logs" "$work/read" "$work/smon_antenna/views" "$work/chios_smon/views" \
    "$out/smon_antenna" "$out/chios_smon"
  cp $partition/final.{def,v,gds} "$work/smon_antenna/"
  cp $partition/views/smon_antenna.lef $partition/views/smon_antenna_{slow,typical,fast}.lib \
    "$work/smon_antenna/views/"
  cp $top/final.{odb,def,v,gds} "$work/chios_smon/"

  # COPIED VIEWS
  for level in "${levels[@]}"; do
    cp "$work/$level/final.gds" "$out/$level/$level.gds"
    cp "$work/$level/final.v" "$out/$level/$level.v"
  done
  cp "$work"/smon_antenna/views/* "$out/smon_antenna/"

  # PARASITICS
  # ASAP7 has one RC rule set, so one extraction serves the three corners.
  for level in "${levels[@]}"; do
    build_step "$work/logs/${level}_extract.log" env LEVEL=$level DEF_FILE="$work/$level/final.def" \
      SPEF_FILE="$work/$level/$level.spef" PARTITION_DIR="$root/$work/smon_antenna/views" \
      $extractor scripts/extract_parasitics.tcl
    for corner in "${corners[@]}"; do
      cp "$work/$level/$level.spef" "$out/$level/${level}_$corner.spef"
    done
  done

  # TOP ABSTRACT AND TIMING VIEWS
  top_views=(env FINAL_DIR="$root/$work/chios_smon" VIEWS_DIR="$root/$work/chios_smon/views"
    PARTITION_DIR="$root/$work/smon_antenna/views")
  build_step "$work/logs/chios_smon_abstract.log" "${top_views[@]}" \
    $layout -log "$work/logs/chios_smon_abstract.tool.log" flow/chios_smon/views.tcl
  for view in slow typical fast; do
    build_step "$work/logs/chios_smon_$view.log" "${top_views[@]}" VIEW_CORNER=$view \
      VIEW_SPEF="$root/$work/chios_smon/chios_smon.spef" \
      $layout -log "$work/logs/chios_smon_$view.tool.log" flow/chios_smon/views.tcl
  done
  for file in chios_smon.lef chios_smon_{slow,typical,fast}.lib; do
    [ -f "$work/chios_smon/views/$file" ] || fail "the router wrote no $file, see $work/logs"
    cp "$work/chios_smon/views/$file" "$out/chios_smon/"
  done

  # SPARE LISTS
  # The floorplan check finds the unused spares by their connections and lists
  # them with their group, clock and place.
  for level in "${levels[@]}"; do
    build_step "$work/logs/${level}_spares.log" $spares --settings flow/$level/settings.tcl \
      --limits signoff/$level.limits.toml --stitched --spare-list "$out/$level/${level}_spares.tsv" \
      "$work/$level/final.def"
  done

  # CONSTRAINTS
  # Each mode and corner is written out of a session that has the routed
  # design, so that the port budgets name their reference register and source
  # nothing.
  write_sdc() {
    local level=$1 mode=$2 name=$3 corner
    shift 3
    for corner in "${corners[@]}"; do
      build_step "$work/logs/sdc_${name}_$corner.log" env LEVEL=$level MODE=$mode CORNER=$corner "$@" \
        NETLIST="$work/$level/final.v" SPEF="$work/$level/$level.spef" PARTITION_VIEWS="$work/smon_antenna/views" \
        SDC_FILE="$out/$level/${name}_$corner.sdc" $timer scripts/handoff_sdc.tcl
    done
  }
  write_sdc smon_antenna func smon_antenna_func_v1 BUDGET=1
  write_sdc smon_antenna func smon_antenna_func_v2 BUDGET=2
  write_sdc smon_antenna shift smon_antenna_shift
  write_sdc chios_smon func chios_smon_func
  write_sdc chios_smon shift chios_smon_shift
fi

# READ BACK
# A reader that fails leaves no result file, which the record counts as a
# failure; the other readers still run.
[ -d "$work/read" ] || fail "no work folder $work from a build"
rm -f "$work"/read/*.tsv
read_step() {
  local log=$1
  shift
  echo "readback: $(basename "$log" .log)"
  "$@" > "$log" 2>&1 || echo "readback: $(basename "$log" .log) stopped, see $log"
}
present() {
  local file
  for file in "$@"; do
    [ -f "$file" ] || { echo "readback: missing $file"; return 1; }
  done
}

for level in "${levels[@]}"; do
  block=()
  [ $level = chios_smon ] && block=(--block smon_antenna)
  present "$out/$level/$level.gds" && read_step "$work/read/gds_$level.log" \
    "$python" scripts/handoff_gds.py "$out/$level/$level.gds" "${block[@]}" --out "$work/read/gds_$level.tsv"
  present "$out/$level/$level.lef" && read_step "$work/read/lef_$level.log" \
    env LEVEL=$level LEF_FILE="$out/$level/$level.lef" RESULT_FILE="$work/read/lef_$level.tsv" \
    $extractor scripts/handoff_lef.tcl
done

libraries=()
for level in "${levels[@]}"; do
  for view in slow typical fast; do
    file=$out/$level/${level}_$view.lib
    present "$file" && libraries+=("${level}_$view" "$file")
  done
done
read_step "$work/read/liberty.log" env READ=liberty LIBERTY_FILES="${libraries[*]}" \
  RESULT_FILE="$work/read/liberty.tsv" $timer scripts/handoff_read.tcl

# The top's netlist is timed at SS for setup and at FF for hold, each with
# its own corner of the partition's view.
for level in "${levels[@]}"; do
  for corner in "${corners[@]}"; do
    files=("$out/$level/$level.v" "$out/$level/${level}_$corner.spef")
    timing=()
    if [ $level = chios_smon ]; then
      files+=("$out/smon_antenna/smon_antenna_${view_of[$corner]}.lib")
      if [ $corner != tt ]; then
        files+=("$out/chios_smon/chios_smon_func_$corner.sdc")
        timing=(SDC="$out/chios_smon/chios_smon_func_$corner.sdc")
      fi
    fi
    present "${files[@]}" && read_step "$work/read/design_${level}_$corner.log" \
      env READ=design LEVEL=$level CORNER=$corner NETLIST="$out/$level/$level.v" \
      SPEF="$out/$level/${level}_$corner.spef" PARTITION_VIEWS="$out/smon_antenna" "${timing[@]}" \
      RESULT_FILE="$work/read/design_${level}_$corner.tsv" $timer scripts/handoff_read.tcl
  done
done

for name in smon_antenna_func_v1 smon_antenna_func_v2 smon_antenna_shift chios_smon_func chios_smon_shift; do
  level=${name%%_func*}
  level=${level%%_shift}
  for corner in "${corners[@]}"; do
    file=$out/$level/${name}_$corner.sdc
    present "$file" "$out/$level/$level.v" && read_step "$work/read/sdc_${name}_$corner.log" \
      env READ=sdc LEVEL=$level CORNER=$corner NETLIST="$out/$level/$level.v" SDC="$file" \
      PARTITION_VIEWS="$out/smon_antenna" RESULT_FILE="$work/read/sdc_${name}_$corner.tsv" $timer scripts/handoff_read.tcl
  done
done

# RECORD
"$python" scripts/handoff_record.py --out "$out" --work "$work" --signoff-report "$signoff_report" --signed-def "$top/final.def" \
  --seconds $((SECONDS - started)) $([ $readback_only -eq 1 ] && echo --readback-only)
