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
# The design and bench checks judge the RTL that the release delivers: release
# 1.2's with the ECO's patch applied.
step model scripts/model_check.sh
step eco_source make eco-source
step bench_top signoff run signoff/chios_smon_eco.toml --only lock,design,bench,coverage --out build/signoff/chios_smon_eco.bench
step bench_partition signoff run signoff/smon_antenna_eco.toml --only lock,design,bench,coverage --out build/signoff/smon_antenna_eco.bench
step mutants_top signoff run signoff/chios_smon_eco.toml --only mutants --out build/signoff/chios_smon_eco.mutants
step mutants_partition signoff run signoff/smon_antenna_eco.toml --only mutants --out build/signoff/smon_antenna_eco.mutants

# FLOW THROUGH GLOBAL PLACEMENT
step synthesis make synth
step placement make build/phys/smon_antenna/4_place.odb
step equivalence make build/equivalence/smon_antenna-placed/pass
step floorplan make floorplan-check
step early make early

echo "failed steps:${failures:- none}"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
