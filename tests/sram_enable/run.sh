#!/usr/bin/env bash
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
here=$root/tests/sram_enable
build=${BUILD_DIR:-$root/build}
out=$build/checks/sram_enable
period=${PERIOD_NS:-8.51}
patches=()
runs=()
while [[ $# -gt 0 ]]; do
  case $1 in
    --patch) patches+=("$(cd "$(dirname "$2")" && pwd)/$(basename "$2")"); shift 2 ;;
    --out) out=$2; shift 2 ;;
    -*) echo "usage: $0 [--patch FILE]... [--out DIR] [RUN]..." >&2; exit 2 ;;
    *) runs+=("$1"); shift ;;
  esac
done
if [[ ${#runs[@]} -eq 0 ]]; then
  runs=(idle partial wake slots stop epochs handover stall resets mbist closes workload)
fi

fail() {
  echo "SRAM ENABLE FAIL: $*"
  exit 1
}

mkdir -p "$out"
out=$(cd "$out" && pwd)
rm -rf "$out/rtl"
mkdir "$out/rtl"

# SOURCES
# Patches are applied to a copy, never to rtl/.
ls "$root"/rtl/*.sv >/dev/null 2>&1 || fail "no RTL in $root/rtl"
cp "$root"/rtl/*.sv "$out/rtl/"
rm -f "$out/patch.log"
for patch_file in "${patches[@]}"; do
  patch -d "$out/rtl" -p1 --no-backup-if-mismatch <"$patch_file" >>"$out/patch.log" 2>&1 \
    || fail "$(basename "$patch_file") does not apply, see $out/patch.log"
  echo "applied $(basename "$patch_file")"
done

cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
srams=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

# BUILD
verilator --binary --timing -j 2 -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
  --top-module harar_rot_tb -Mdir "$out/obj" \
  "$cells/sg13g2_udp.v" "$cells/sg13g2_stdcell.v" \
  "$srams/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  "$root/tb/memory_fault_pkg.sv" "$root/tb/memory_models.sv" \
  "$out"/rtl/*.sv \
  "$here/sram_enable_monitor.sv" "$here/sram_enable_partition.sv" "$here/sram_enable_top.sv" \
  "$here/sram_enable_bind.sv" \
  "$root/tb/harar_ref_pkg.sv" "$root/tb/harar_rot_tb.sv" >"$out/build.log" 2>&1 \
  || { grep -m 20 '%Error' "$out/build.log"; fail "Verilator build failed, see $out/build.log"; }

# Monitor paths are printed as the memory instances that they watch.
names=(-e 's/harar_rot_tb\.dut\.//' -e 's/u_sram_enable\.g_hist\[\([0-3]\)\]\.u_hist/u_hist\1/'
  -e 's/u_sram_enable\.//')

# RUNS
# A run passes when the bench passes, all 13 memories report and none was
# enabled for an idle slot.
passed=0
failed=0
cd "$root"
for run in "${runs[@]}"; do
  log=$out/$run.log
  "$out/obj/Vharar_rot_tb" "+test=$run" "+period_ns=$period" >"$log" 2>&1
  status=$?
  bench=$(grep -m 1 -e '^BENCH PASS' -e 'BENCH FAIL' -e '%Error' -e '%Fatal' "$log")
  grep '^SRAM harar_rot_tb' "$log" | sed -e 's/^SRAM /  /' "${names[@]}" >"$out/$run.counts"
  memories=$(wc -l <"$out/$run.counts")
  idle=$(awk '{ sum += $3 } END { print sum + 0 }' "$out/$run.counts")
  if [[ $status -eq 0 && $bench == "BENCH PASS" && $memories -eq 13 && $idle -eq 0 ]]; then
    passed=$((passed + 1))
    echo "$run pass"
  else
    failed=$((failed + 1))
    echo "$run FAIL: bench ${bench:-no verdict} (exit $status), $memories of 13 memories, $idle idle-slot enables"
    grep -m 5 '^SRAM IDLE ENABLE' "$log" | sed -e 's/^SRAM IDLE ENABLE /  idle-slot enable of /' "${names[@]}"
  fi
  cat "$out/$run.counts"
done

echo "$passed passed, $failed failed"
if [[ $failed -eq 0 ]]; then
  echo "SRAM ENABLE PASS"
else
  echo "SRAM ENABLE FAIL"
  exit 1
fi
