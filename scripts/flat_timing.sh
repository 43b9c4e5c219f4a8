#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/.."

# ARGUMENTS
# The timer and extractor commands come from the make include and run a Tcl
# file given last. Without --top-def the top is timed without parasitics.
usage="usage: scripts/flat_timing.sh --timer COMMAND --extractor COMMAND --top-netlist FILE [--top-def FILE]
       --partition-netlist FILE --partition-def FILE [--instances PATTERN] [--work DIR]"
timer=""
extractor=""
top_netlist=""
top_def=""
partition_netlist=""
partition_def=""
instances='u_ant*'
work=build/flat_timing
while [ $# -gt 0 ]; do
  case $1 in
    --timer) timer=${2:-}; shift 2 || shift ;;
    --extractor) extractor=${2:-}; shift 2 || shift ;;
    --top-netlist) top_netlist=${2:-}; shift 2 || shift ;;
    --top-def) top_def=${2:-}; shift 2 || shift ;;
    --partition-netlist) partition_netlist=${2:-}; shift 2 || shift ;;
    --partition-def) partition_def=${2:-}; shift 2 || shift ;;
    --instances) instances=${2:-}; shift 2 || shift ;;
    --work) work=${2:-}; shift 2 || shift ;;
    *) echo "$usage"; exit 2 ;;
  esac
done

fail() {
  echo "FAIL flat-timing: $*"
  exit 1
}

[ -n "$timer" ] && [ -n "$extractor" ] || fail "no timer or extractor command given ($usage)"
[ -n "$top_netlist" ] && [ -n "$partition_netlist" ] && [ -n "$partition_def" ] || fail "$usage"
for file in "$top_netlist" $top_def "$partition_netlist" "$partition_def"; do
  [ -f "$file" ] || fail "missing file $file"
done

# SNAPSHOT
# The layouts can be rewritten while this runs, so the netlists and DEFs are
# copied first and every later step reads the copies.
mkdir -p "$work"
rm -f "$work"/*.tsv "$work/contexts.txt"
cp "$partition_netlist" "$work/smon_antenna.v"
cp "$partition_def" "$work/smon_antenna.def"
cp "$top_netlist" "$work/chios_smon.v"
levels=(smon_antenna)
if [ -n "$top_def" ]; then
  cp "$top_def" "$work/chios_smon.def"
  levels+=(chios_smon)
fi

# PARASITICS
for level in "${levels[@]}"; do
  LEVEL=$level DEF_FILE=$work/$level.def SPEF_FILE=$work/$level.spef \
    $extractor scripts/extract_parasitics.tcl > "$work/${level}_extract.log" 2>&1 \
    || { tail -n 20 "$work/${level}_extract.log"; fail "no parasitics for $level"; }
done
top_spef=""
[ -n "$top_def" ] && top_spef=$work/chios_smon.spef

# CORNERS
for corner in SS FF; do
  echo "timing $corner"
  CORNER=$corner INSTANCES=$instances RESULT_FILE=$work/$corner.tsv \
    TOP_NETLIST=$work/chios_smon.v TOP_SPEF=$top_spef \
    PARTITION_NETLIST=$work/smon_antenna.v PARTITION_SPEF=$work/smon_antenna.spef \
    $timer scripts/flat_timing.tcl > "$work/$corner.log" 2>&1 \
    || { tail -n 20 "$work/$corner.log"; fail "the $corner run stopped"; }
done

# TABLE
top_note="top $top_netlist, parasitics from $top_def"
[ -n "$top_def" ] || top_note="top $top_netlist, without parasitics"
scripts/flat_timing_table.py "$work/SS.tsv" "$work/FF.tsv" --out "$work/contexts.txt" \
  --note "$top_note" --note "partition $partition_netlist, parasitics from $partition_def" \
  ${top_def:+--top-def "$top_def"}
