#!/usr/bin/env bash
set -u

root=$(cd "$(dirname "$0")/../../.." && pwd)
build=${BUILD_DIR:-$root/build}
cases=$root/tests/cases/clock_gate_proof
out=$build/checks/gate_proof_cases
mkdir -p "$out"

# Each bad input must fail the bounded proof of its module with a trace in
# which the gated copy's outputs differ from the open copy's.
passed=0
failed=0
expect_counterexample() {
  local name=$1 module=$2
  local log=$out/$name.log
  "$root/tests/clock_gate_proof/run.sh" --out "$out/$name" --task bmc --patch "$cases/$name.patch" "$module" \
    >"$log" 2>&1
  local code=$?
  if [[ $code -eq 1 ]] && grep -q "^$module bmc FAIL: counterexample of .* failed .*outputs_agree" "$log"; then
    echo "PASS $name"
    passed=$((passed + 1))
  else
    echo "FAIL $name (exit $code)"
    failed=$((failed + 1))
  fi
  sed 's/^/  /' "$log"
}

# BAD INPUTS
expect_counterexample port_gate_without_partition register_bus
expect_counterexample model_gate_without_held model_engine

echo "$passed passed, $failed failed"
[[ $failed -eq 0 ]]
