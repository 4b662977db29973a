#!/usr/bin/env bash
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD_DIR:-$root/build}
cases=$root/tests/cases/clock_gates
out=$build/checks/clock_gates_cases
mkdir -p "$out"

# A case passes when the check's exit code is as expected and every pattern
# is found in its log.
passed=0
failed=0
expect() {
  local name=$1 status=$2
  local patterns=()
  shift 2
  while [[ $# -gt 0 && $1 != -- ]]; do
    patterns+=("$1")
    shift
  done
  shift
  local log=$out/$name.log
  "$root/tests/clock_gates/run.sh" --out "$out/$name" "$@" >"$log" 2>&1
  local code=$?
  local result=PASS
  [[ $code -eq $status ]] || result=FAIL
  for pattern in "${patterns[@]}"; do
    grep -q -F -- "$pattern" "$log" || result=FAIL
  done
  if [[ $result == PASS ]]; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
  fi
  echo "$result $name (exit $code)"
  grep -e '^CLOCK GATES' -e '^applied' -e '%Error' "$log" | head -n 8 | sed 's/^/  /'
}

# RTL AS IT STANDS
expect rtl 0 'CLOCK GATES PASS: 0 failures' --

# BAD INPUTS
# The record ports compare their active set with a copy that is stuck at
# "different", so they are clocked in every cycle, as before their gate.
expect record_port_compare_stuck 1 'g_history[0].u_record_port.u_clock_gate open in idle' \
  'g_history[3].u_record_port.u_clock_gate open in idle' -- --patch "$cases/record_port_compare_stuck.patch"

# The register-path gate of partition 2 is stuck open.
expect register_gate_stuck 1 'u_register_bus.g_port[2].u_port_gate open (request 0, waiting 0' -- \
  --patch "$cases/register_gate_stuck.patch"

# The register-path gate closes while the bus waits for the answer, so cfg_req
# stays high until cfg_ack instead of for one cycle. The bench passes this RTL.
expect register_gate_closed_while_waiting 1 \
  'u_register_bus.g_port[0].u_port_gate closed (request 0, waiting 1' -- \
  --patch "$cases/register_gate_closed_while_waiting.patch"

# These two gates also open for the other partition at their end of the band.
# Nothing changes in idle, so only the access phase finds them.
expect register_gate_neighbour 1 'u_register_bus.g_port[1].u_port_gate             enable high 0' \
  'u_register_bus.g_port[1].u_port_gate open (request 0, waiting 0' -- \
  --patch "$cases/register_gate_neighbour.patch"
expect model_gate_neighbour 1 'u_model_engine.g_model_port[0].u_model_gate      enable high 0' \
  'u_model_engine.g_model_port[0].u_model_gate open in the cycle before' -- \
  --patch "$cases/model_gate_neighbour.patch"

# A gate that the harness names but the RTL does not hold.
expect renamed_gate 1 'Verilator build failed' -- --patch "$cases/renamed_gate.patch"

echo "$passed passed, $failed failed"
[[ $failed -eq 0 ]]
