#!/usr/bin/env bash
# Runs every check that CI holds the project to in three lanes side by side,
# each step apart, and ends with a line of passed and failed steps.
set -u
cd "$(dirname "$0")/.."
mkdir -p build/ci
rm -f build/ci/*.result

step() {
  local name=$1
  shift
  local start=$SECONDS
  if "$@" > "build/ci/$name.log" 2>&1; then
    echo "PASS $name ($((SECONDS - start)) s)" | tee "build/ci/$name.result"
  else
    echo "FAIL $name ($((SECONDS - start)) s)" | tee "build/ci/$name.result"
  fi
}

# LANES
# The top's mutants take longest and have a lane of their own. The cores are
# shared out so that the lanes together use 14 of the machine's 15.
lane_top_mutants() {
  step mutants_top signoff run signoff/chios_smon.toml -j 6 --only mutants --out build/signoff/chios_smon.mutants
}

lane_function() {
  step model scripts/model_check.sh
  step bench_top signoff run signoff/chios_smon.toml -j 4 --only lock,design,bench,coverage \
    --out build/signoff/chios_smon.bench
  step bench_partition signoff run signoff/smon_antenna.toml -j 4 --only lock,design,bench,coverage \
    --out build/signoff/smon_antenna.bench
  step mutants_partition signoff run signoff/smon_antenna.toml -j 4 --only mutants \
    --out build/signoff/smon_antenna.mutants
}

# The flow through global placement of the partition, with the steps that
# read it.
lane_flow() {
  step synthesis make synth THREADS=4
  step placement make build/phys/smon_antenna/4_place.odb THREADS=4
  step equivalence make build/equivalence/smon_antenna-placed/pass THREADS=4
  step floorplan make floorplan-check
  step early make early
}

start=$SECONDS
lane_top_mutants &
lane_function &
lane_flow &
wait

# RESULT
failures=""
passed=0
failed=0
for name in model bench_top bench_partition mutants_top mutants_partition synthesis placement equivalence floorplan early; do
  if [ -f "build/ci/$name.result" ] && grep -q "^PASS" "build/ci/$name.result"; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
    failures="$failures $name"
    echo "=== $name"
    tail -n 40 "build/ci/$name.log" 2>/dev/null || echo "no log: the step did not run"
  fi
done
echo "CI took $((SECONDS - start)) s"
echo "failed steps:${failures:- none}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
