#!/usr/bin/env bash
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD_DIR:-$root/build}
cases=$root/tests/cases/sram_enable
out=$build/checks/sram_enable_cases
mkdir -p "$out"

# A case passes when the runner's exit code is as expected and every awk
# condition holds on some line of its log.
passed=0
failed=0
expect() {
  local name=$1 status=$2
  local conditions=()
  shift 2
  while [[ $# -gt 0 && $1 != -- ]]; do
    conditions+=("$1")
    shift
  done
  shift
  local log=$out/$name.log
  "$root/tests/sram_enable/run.sh" --out "$out/$name" "$@" >"$log" 2>&1
  local code=$?
  local result=PASS
  [[ $code -eq $status ]] || result=FAIL
  for condition in "${conditions[@]}"; do
    awk "$condition { found = 1 } END { exit !found }" "$log" || result=FAIL
  done
  if [[ $result == PASS ]]; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
  fi
  echo "$result $name (exit $code)"
  sed 's/^/  /' "$log"
}

# RTL AS IT STANDS
expect rtl 0 '/^SRAM ENABLE PASS/' -- idle partial

# BAD INPUTS
# The model pass takes every slot instead of the active ones. The bench
# still passes, so only this check sees it.
expect model_pass_every_slot 1 '/^idle FAIL: bench BENCH PASS/' '$1 == "u_coef" && $3 > 0' \
  '$1 == "u_part0.u_state_mem" && $3 > 0' -- --patch "$cases/model_pass_every_slot.patch" idle

echo "$passed passed, $failed failed"
[[ $failed -eq 0 ]]
