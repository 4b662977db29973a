#!/usr/bin/env bash
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD_DIR:-$root/build}
cases=$root/tests/cases/reset_x
out=$build/checks/reset_x_cases
mkdir -p "$out"

# Any arguments (such as --patch FILE or --final harar_part) are passed to every run.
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
if [[ ${1:-} != --final ]]; then
  expect rtl 0 "^RESET X PASS" "$@"
  expect mbist_lost_reset 1 "^unknown dut.u_part0.u_state_mem.u_macro.A_BIST_EN in" \
    "$@" --patch "$cases/mbist_lost_reset.patch"

# ROUTED PARTITION
# With --final harar_part the bad input is the routed netlist with the
# reset of its two BIST enable flops tied off.
elif [[ ${2:-} == harar_part ]]; then
  netlist=$build/harar_part/results/6_final.v
  expect routed 0 "^RESET X PASS" "$@"
  awk -f "$cases/lost_bist_reset.awk" "$netlist" >"$out/lost_bist_reset.v" 2>"$out/lost_bist_reset.log"
  sed 's/^/  /' "$out/lost_bist_reset.log"
  expect netlist_lost_bist_reset 1 "^unknown .*u_part0.*u_state_mem_macro.A_BIST_EN in" \
    "$@" --part-netlist "$out/lost_bist_reset.v"
else
  echo "usage: $0 [--final harar_part] [--patch FILE]..." >&2
  exit 2
fi

echo "$passed passed, $failed failed"
[[ $failed -eq 0 ]]
