#!/usr/bin/env bash
set -u

root=$(cd "$(dirname "$0")/.." && pwd)
out=${TB_BUILD:-$root/build/tb}
period=${PERIOD_NS:-8.51}
runs=(workload partial idle handover slots stall stop resets epochs wake mbist closes)
if [ $# -gt 0 ]; then
  runs=("$@")
fi

cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_stdcell.v
srams=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
mkdir -p "$out"

verilator --binary --timing -j ${TB_JOBS:-4} -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
  --top-module harar_rot_tb -Mdir "$out/obj" \
  "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog/sg13g2_udp.v" "$cells" \
  "$srams/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  "$root/tb/memory_fault_pkg.sv" "$root/tb/memory_models.sv" \
  "$root"/rtl/*.sv \
  "$root/tb/harar_ref_pkg.sv" \
  "$root/tb/harar_rot_tb.sv" > "$out/build.log" 2>&1
if [ $? -ne 0 ]; then
  grep -m 20 '%Error' "$out/build.log"
  echo "0 passed, ${#runs[@]} failed"
  exit 1
fi

passed=0
failed=0
cd "$root"
for run in "${runs[@]}"; do
  log=$out/$run.log
  start=$(date +%s.%N)
  "$out/obj/Vharar_rot_tb" "+test=$run" "+period_ns=$period" > "$log" 2>&1
  status=$?
  seconds=$(echo "$(date +%s.%N) - $start" | bc)
  last=$(grep -v -e '^- ' -e '^FIGURE ' "$log" | grep -v '^\s*$' | tail -n 1)
  if [ $status -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q -e 'BENCH FAIL' -e '%Error' -e '%Fatal' "$log"; then
    passed=$((passed + 1))
    printf '%-12s pass %6.1f s\n' "$run" "$seconds"
  else
    failed=$((failed + 1))
    printf '%-12s FAIL %6.1f s  %s\n' "$run" "$seconds" "$(grep -m 1 'BENCH FAIL' "$log")"
  fi
  grep '^FIGURE' "$log"
done
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
