#!/usr/bin/env bash
set -u

level=harar_part
build=${BUILD_DIR:-build}
odb=${1:-$build/$level/results/3_place.odb}
outline=$build/$level/reports/outline.json
plan=flow/$level/plan.json
cases=tests/cases/floorplan
scratch=$(mktemp -d)
trap 'rm -rf "$scratch"' EXIT

passed=0
failed=0
expect() {
  local name=$1 status=$2 pattern=$3
  shift 3
  local log=$scratch/$name.log
  openroad -python -no_init tests/check_floorplan.py "$@" >"$log" 2>&1
  local code=$?
  if [[ $code -eq $status ]] && grep -q -- "$pattern" "$log"; then
    echo "PASS $name"
    passed=$((passed + 1))
  else
    echo "FAIL $name (exit $code)"
    tail -n 20 "$log"
    failed=$((failed + 1))
  fi
}

# PLACED PARTITION
expect placed 0 " 0 failed" --plan "$plan" --outline "$outline" "$odb"

# BAD INPUTS
expect bad_utilization 1 "planned utilization" \
  --plan $cases/$level.bad_utilization.json --outline "$outline" "$odb"
openroad -python -no_init $cases/moved_memory.py "$odb" "$scratch/moved_memory.odb" >"$scratch/move.log" 2>&1
expect moved_memory 1 "outer (north) core edge" --plan "$plan" --outline "$outline" "$scratch/moved_memory.odb"

echo "$passed passed, $failed failed"
[[ $failed -eq 0 ]]
