#!/usr/bin/env bash
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD_DIR:-$root/build}
cases=$root/tests/cases/flat_timing
out=$build/checks/flat_timing_cases
if [[ ${1:-} == --out ]]; then
  out=$2
  shift 2
fi
rm -rf "$out"
mkdir -p "$out"

# Every run reads the same databases, at one mode and corner. The remaining
# arguments go to run.py (for example --part, --top and --top-stage).
runner=("$root/tests/flat_timing/run.py" --modes func --corners slow "$@")
passed=0
failed=0

# A case passes when run.py exits as expected and every pattern is found in
# its log.
expect() {
  local name=$1 status=$2
  shift 2
  local patterns=()
  while [[ $1 != -- ]]; do
    patterns+=("$1")
    shift
  done
  shift
  local log=$out/$name.log
  "${runner[@]}" --out "$out/$name" "$@" >"$log" 2>&1
  local code=$?
  local missing=0
  for pattern in "${patterns[@]}"; do
    grep -q -e "$pattern" "$log" || missing=$((missing + 1))
  done
  if [[ $code -eq $status && $missing -eq 0 ]]; then
    echo "PASS $name"
    passed=$((passed + 1))
  else
    echo "FAIL $name (exit $code, $missing patterns not found)"
    failed=$((failed + 1))
  fi
  grep -e '^func slow FAIL' -e '^FLAT TIMING' -e '^CLOCK SKEW' "$log" | head -12 | sed 's/^/  /'
}

# GOOD INPUTS
# Slack may still be negative, but nothing else may fail.
log=$out/good.log
"${runner[@]}" --out "$out/good" >"$log" 2>&1
others=$(grep 'FAIL: ' "$log" | grep -c -v -E 'FAIL: (setup|hold) [a-z]+: WNS')
if [[ $others -eq 0 ]] && grep -q -E '^ +func +slow +0 ' "$log" && grep -q '^CLOCK SKEW PASS' "$log"; then
  echo "PASS good (inputs read cleanly)"
  passed=$((passed + 1))
else
  echo "FAIL good (inputs not read cleanly, see $log)"
  failed=$((failed + 1))
fi
grep -e '^FLAT TIMING' -e '^CLOCK SKEW' "$log" | sed 's/^/  /'
top_netlist=$out/good/netlists/harar_rot.v
part_spef=$(awk -F'\t' '$1 == "partition_spef_slow" {print $2}' "$out/good/inputs.tsv" 2>/dev/null)

# BAD INPUTS
python3 "$cases/missing_partition.py" "$top_netlist" "$out/missing_partition.v" u_part3 | sed 's/^/  /'
expect missing_partition 1 'link: no instance u_part3' 'no clock pin measured in group u_part3' \
  '^FLAT TIMING FAIL' '^CLOCK SKEW FAIL' -- --top-netlist "$out/missing_partition.v"

python3 "$cases/doctored_spef.py" "$part_spef" "$out/doctored.spef" cfg_ack_reg | sed 's/^/  /'
expect doctored_spef 1 'parasitics: unannotated driver u_part0/cfg_ack_reg/Q' '^FLAT TIMING FAIL' -- \
  --part-spef "$out/doctored.spef"

expect unmatched_register 1 "pin 'u_framer.record_count_reg/D' not found" '^FLAT TIMING FAIL' -- \
  --sdc "$cases/unmatched_register.sdc"

echo "$passed passed, $failed failed"
[[ $failed -eq 0 ]]
