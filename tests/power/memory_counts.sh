#!/usr/bin/env bash
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
here=$root/tests/power
build=${BUILD_DIR:-$root/build}
threads=3
period=${PERIOD_NS:-8.51}
level=
out=
runs=()
plusargs=()
while [[ $# -gt 0 ]]; do
  case $1 in
    --out) out=$2; shift 2 ;;
    --threads) threads=$2; shift 2 ;;
    --plusarg) plusargs+=("$2"); shift 2 ;;
    -*) echo "usage: $0 LEVEL [--out DIR] [--threads N] [--plusarg +memory_from_ns=T] [RUN]..." >&2; exit 2 ;;
    *) if [[ -z $level ]]; then level=$1; else runs+=("$1"); fi; shift ;;
  esac
done
[[ ${#runs[@]} -gt 0 ]] || runs=(workload partial idle)
whole=0
[[ ${#plusargs[@]} -gt 0 ]] && whole=1
out=${out:-$build/checks/memory_power/$level}

fail() {
  echo "MEMORY COUNTS FAIL: $*"
  exit 1
}

# SOURCES
# The sign-off power run simulates the final netlist from the flattened copy
# that it writes, so the counts come from that same netlist and cell models.
case $level in
  harar_part) replaced=harar_part.sv ;;
  harar_rot) replaced=harar_rot.sv ;;
  *) fail "unknown level '$level'" ;;
esac
activity=$build/signoff/$level/activity
for file in flat.sv models.sv count.cpp; do
  [[ -s $activity/$file ]] || fail "$activity/$file is missing, so the sign-off power run of $level has not been made"
done
grep -q "^module $level(" "$activity/flat.sv" || fail "$activity/flat.sv does not hold the netlist of $level"

# WINDOWS
# Counting starts where the sign-off power run of the same workload starts its
# activity, so both figures cover the same steady part. A plusarg overrides it.
declare -A windows
if [[ $whole -eq 0 ]]; then
  for run in "${runs[@]}"; do
    power_log=$build/signoff/power/$level/$run/activity/run.log
    from_ns=$(sed -n 's/^FIGURE power_from_ns \([0-9]*\)$/\1/p' "$power_log" 2>/dev/null | head -n 1)
    [[ -n $from_ns ]] || fail "no FIGURE power_from_ns in $power_log, so the power run of $run has not been made"
    windows[$run]=$from_ns
  done
fi

rtl=()
for file in "$root"/rtl/*.sv; do
  [[ $(basename "$file") == "$replaced" ]] || rtl+=("$file")
done

mkdir -p "$out"
out=$(cd "$out" && pwd)

# BUILD
# The flattened netlist calls the power run's probes, so their C++ is linked in
# as well. Its counts file is not asked for and is never written.
verilator --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style -Wno-UNOPTFLAT -Wno-MODDUP \
  -Wno-TIMESCALEMOD -Wno-ZERODLY -DFUNCTIONAL -DUNIT_DELAY= --Mdir "$out/obj" --cc --main --exe \
  --prefix Vbench --top-module harar_rot_tb -o bench --x-initial unique --x-assign unique \
  --output-groups "$threads" "$activity/count.cpp" -I"$root/rtl" -I"$root/tb" -I"$root" \
  "$root/tb/memory_fault_pkg.sv" "$activity/flat.sv" "$activity/models.sv" "${rtl[@]}" \
  "$root/tb/harar_ref_pkg.sv" "$root/tb/harar_rot_tb.sv" "$here/memory_access.sv" >"$out/build.log" 2>&1 \
  || { grep -m 20 '%Error' "$out/build.log"; fail "Verilator build failed, see $out/build.log"; }
make -s -C "$out/obj" -f Vbench.mk -j "$threads" OPT_FAST=-O1 OPT_GLOBAL=-O1 >>"$out/build.log" 2>&1 \
  || fail "compile failed, see $out/build.log"

# RUNS
# Each memory prints one line, which becomes one row named as in the power
# run's instance table.
failed=0
cd "$root"
for run in "${runs[@]}"; do
  log=$out/$run.log
  "$out/obj/bench" +verilator+seed+1 "+test=$run" "+period_ns=$period" "${plusargs[@]}" ${windows[$run]:+"+memory_from_ns=${windows[$run]}"} >"$log" 2>&1
  status=$?
  bench=$(grep -m 1 -e '^BENCH PASS' -e 'BENCH FAIL' -e '%Error' -e '%Fatal' "$log")
  if [[ $whole -eq 0 ]]; then
    own_from_ns=$(sed -n 's/^FIGURE power_from_ns \([0-9]*\)$/\1/p' "$log" | head -n 1)
    if [[ $own_from_ns != "${windows[$run]}" ]]; then
      failed=$((failed + 1))
      echo "$level $run FAIL: the count run's window starts at '${own_from_ns}' ns, the power run's at ${windows[$run]} ns"
      continue
    fi
  fi
  counts=$out/$run.tsv
  rm -f "$counts"
  {
    printf 'level\trun\tinstance\tcell\tedges\treads\twrites\twrite_throughs\tenabled_only\tunknown'
    printf '\tbist_reads\tbist_writes\tbist_write_throughs\tmen_high_ns\twen_high_ns\tren_high_ns\tfirst_access_ns\tlast_access_ns\tfrom_ns\ttime_ns\tperiod_ns\n'
    grep '^MEMORY ' "$log" | sed -e 's/^MEMORY harar_rot_tb\.dut\.//' -e 's/\.u_memory_access / /' | \
      awk -v level="$level" -v run="$run" -v period="$period" '{
        name = $1
        gsub(/\\/, "", name)
        sub(/^u_u_/, "u_", name)
        gsub(/\.u_u_/, ".u_", name)
        if (level == "harar_part") {
          if (name !~ /^u_part[0-3]\./) next
        } else if (name ~ /^u_part[0-3]\./) {
          next
        }
        cell = name ~ /state_mem/ ? "RM_IHPSG13_1P_256x64_c2_bm_bist" : "RM_IHPSG13_1P_512x64_c2_bm_bist"
        line = level "\t" run "\t" name "\t" cell
        for (field = 3; field <= NF; field += 2) line = line "\t" $field
        print line "\t" period
      }'
  } >"$counts.new"
  memories=$(($(wc -l <"$counts.new") - 1))
  expected=5
  [[ $level == harar_part ]] && expected=8
  if [[ $status -eq 0 && $bench == "BENCH PASS" && $memories -eq $expected ]]; then
    mv "$counts.new" "$counts"
    echo "$level $run: $memories memories counted in $counts"
  else
    failed=$((failed + 1))
    echo "$level $run FAIL: bench ${bench:-no verdict} (exit $status), $memories of $expected memories"
  fi
done

if [[ $failed -eq 0 ]]; then
  echo "MEMORY COUNTS PASS"
else
  echo "MEMORY COUNTS FAIL"
  exit 1
fi
