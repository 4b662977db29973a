#!/usr/bin/env bash
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD_DIR:-$root/build}
runs=${POWER_RUNS:-$build/signoff/power}
part_odb=${PART_ODB:-$build/harar_part/results/6_final.odb}
top_odb=${TOP_ODB:-$build/harar_rot/results/6_final.odb}
cases=$root/tests/cases/power
out=$build/checks/power_cases
rm -rf "$out"
mkdir -p "$out"

passed=0
failed=0
expect() {
  local name=$1 status=$2 pattern=$3
  shift 3
  local log=$out/$name.log
  "$@" >"$log" 2>&1
  local code=$?
  if [[ $code -eq $status ]] && grep -q -- "$pattern" "$log"; then
    echo "PASS $name"
    passed=$((passed + 1))
  else
    echo "FAIL $name (exit $code)"
    tail -n 20 "$log"
    failed=$((failed + 1))
  fi
  grep -e '^FAIL' -e ' PASS$' -e ' FAIL$' -e '^chip' -e 'chip, ' "$log" | sed 's/^/  /'
}

budget() { python3 "$root/tests/power/power_budget.py" --part "$1/harar_part" --top "$1/harar_rot"; }
ir() { python3 "$root/tests/power/ir_budget.py" --part "$1/harar_part/workload" --top "$1/harar_rot/workload"; }
gating() { openroad -python -no_init "$root/tests/power/gated_flops.py" --part "$1" --top "$2"; }
make_reports() { python3 "$cases/make_reports.py" "$1" "$out/$1"; }

# POWER BUDGET
make_reports balanced
expect balanced 0 "^POWER PASS" budget "$out/balanced"
make_reports idle_over
expect idle_over 1 "^FAIL: idle standard-cell power is over 15%" budget "$out/idle_over"
make_reports partial_over
expect partial_over 1 "^FAIL: partial-load power is over 45%" budget "$out/partial_over"

make_reports balanced && mv "$out/balanced" "$out/truncated_report"
report=$out/truncated_report/harar_part/idle/report.json
head -c 200 "$report" >"$report.cut" && mv "$report.cut" "$report"
expect truncated_report 1 "idle/report.json cannot be read" budget "$out/truncated_report"

make_reports balanced && mv "$out/balanced" "$out/wrong_workload"
cp "$out/wrong_workload/harar_part/idle/report.json" "$out/wrong_workload/harar_part/partial/report.json"
expect wrong_workload 1 "does not come from the run test=partial" budget "$out/wrong_workload"

make_reports balanced && mv "$out/balanced" "$out/missing_top"
rm -r "$out/missing_top/harar_rot"
expect missing_top 1 "^POWER FAIL: the top's figures are not known" budget "$out/missing_top"

# IR DROP
make_reports ir_balanced
expect ir_balanced 0 "^IR PASS" ir "$out/ir_balanced"
make_reports ir_over
expect ir_over 1 "^FAIL: VDD drops 2.1250% at 1.25 times full load" ir "$out/ir_over"
make_reports ir_balanced && mv "$out/ir_balanced" "$out/ir_unreadable"
sed -i 's/0.900000 % (at most 1.0)/0.9 percent/' "$out/ir_unreadable/harar_rot/workload/report.json"
expect ir_unreadable 1 "ir item drop/VDD cannot be read" ir "$out/ir_unreadable"

# IR MAP
workload=$runs/harar_part/workload
expect ir_map 0 "^IR MAP PASS" python3 "$root/tests/power/ir_map.py" "$workload" "$out/ir_map.png"
mkdir -p "$out/truncated_voltage/ir"
cp "$workload/ir/VSS.voltage.csv" "$out/truncated_voltage/ir/" 2>/dev/null
head -n 5000 "$workload/ir/VDD.voltage.csv" 2>/dev/null | head -c -9 >"$out/truncated_voltage/ir/VDD.voltage.csv"
expect truncated_voltage 1 "VDD.voltage.csv line 5000 cannot be read" \
  python3 "$root/tests/power/ir_map.py" "$out/truncated_voltage" "$out/truncated_voltage.png"

# MEMORY POWER
memory_counts=$cases/memory_counts
memory() { python3 "$root/tests/power/memory_power.py" --part "$1" --top "$memory_counts/harar_rot" workload; }
expect memory_power 0 "^MEMORY POWER PASS" memory "$memory_counts/harar_part"
expect missing_memory 1 "has no counts for u_part2.u_lag_mem.u_macro" memory "$memory_counts/missing_memory"
expect unreadable_counts 1 "unreadable/workload.tsv cannot be read" memory "$memory_counts/unreadable"
mkdir -p "$out/no_power_run/signoff/harar_part"
ln -sfn "$build/signoff/harar_part/activity" "$out/no_power_run/signoff/harar_part/activity"
expect no_power_window 1 "no FIGURE power_from_ns in .*/no_power_run/signoff/power/harar_part/idle/activity/run.log" \
  env BUILD_DIR="$out/no_power_run" "$root/tests/power/memory_counts.sh" harar_part --out "$out/no_power_run/counts" idle

# POWER TABLE
expect power_table_missing 1 "missing_power/harar_part/idle/power/instances.tsv is missing" \
  python3 "$root/tests/power/power_table.py" --part "$out/missing_power/harar_part" --top "$out/missing_power/harar_rot"

# CLOCK GATING
# The top has no routed database yet, so its placed one stands in for the cases.
[[ -f $top_odb ]] || top_odb=$build/harar_rot/results/3_place.odb
echo "clock gating cases on $part_odb and $top_odb"
expect gated 0 "^GATING PASS" gating "$part_odb" "$top_odb"
openroad -python -no_init "$cases/ungated_clock.py" "$part_odb" "$out/ungated_clock.odb" >"$out/ungated_edit.log" 2>&1
grep '^moved' "$out/ungated_edit.log" | sed 's/^/  /'
expect ungated_clock 1 "^GATING FAIL: 8[0-9.]*% of flops behind clock gates" gating "$out/ungated_clock.odb" "$top_odb"
expect missing_database 1 "missing.odb is missing" gating "$part_odb" "$out/missing.odb"

echo "$passed passed, $failed failed"
[[ $failed -eq 0 ]]
