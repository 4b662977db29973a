#!/usr/bin/env bash
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD_DIR:-$root/build}
cases=$root/tests/cases/reset_x
out=$build/checks/reset_x_cases
mkdir -p "$out"

# Any arguments (such as --patch FILE) are passed to every run.
passed=0
failed=0
expect() {
  local name=$1 status=$2 pattern=$3
  shift 3
  local log=$out/$name.log
  "$root/tests/reset_x/run.sh" --out "$out/$name" "$@" >"$log" 2>&1
  local code=$?
  if [[ $code -eq $status ]] && grep -q -- "$pattern" "$log"; then
    echo "PASS $name"
    passed=$((passed + 1))
  else
    echo "FAIL $name (exit $code)"
    failed=$((failed + 1))
  fi
  sed 's/^/  /' "$log"
}

# RTL AS IT STANDS
expect rtl 0 "^RESET X PASS" "$@"

# BAD INPUTS
expect mbist_lost_reset 1 "^unknown dut.u_part0.u_state_mem.u_macro.A_BIST_EN in" \
  "$@" --patch "$cases/mbist_lost_reset.patch"

echo "$passed passed, $failed failed"
[[ $failed -eq 0 ]]
