#!/usr/bin/env bash
# Runs every check that CI holds the project to, each step apart, and ends
# with a line of passed and failed steps.
set -u
cd "$(dirname "$0")/.."
mkdir -p build/ci

passed=0
failed=0
failures=""

step() {
  local name=$1
  shift
  local start=$SECONDS
  echo "=== $name"
  if "$@" > "build/ci/$name.log" 2>&1; then
    echo "PASS $name ($((SECONDS - start)) s)"
    passed=$((passed + 1))
  else
    echo "FAIL $name ($((SECONDS - start)) s)"
    tail -n 40 "build/ci/$name.log"
    failed=$((failed + 1))
    failures="$failures $name"
  fi
}

# FUNCTION
step model scripts/model_check.sh
step bench_top signoff run signoff/chios_smon.toml --only lock,design,bench,coverage --out build/signoff/chios_smon.bench
step bench_partition signoff run signoff/smon_antenna.toml --only lock,design,bench,coverage --out build/signoff/smon_antenna.bench
step mutants_top signoff run signoff/chios_smon.toml --only mutants --out build/signoff/chios_smon.mutants
step mutants_partition signoff run signoff/smon_antenna.toml --only mutants --out build/signoff/smon_antenna.mutants

# FLOW THROUGH GLOBAL PLACEMENT
step synthesis make synth
step placement make build/phys/smon_antenna/4_place.odb
step equivalence make build/equivalence/smon_antenna-placed/pass
step floorplan make floorplan-check
step early make early

echo "failed steps:${failures:- none}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
