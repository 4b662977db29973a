#!/usr/bin/env bash
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
here=$root/tests/clock_gates
build=${BUILD_DIR:-$root/build}
out=$build/checks/clock_gates
patches=()
while [[ $# -gt 0 ]]; do
  case $1 in
    --patch) patches+=("$(cd "$(dirname "$2")" && pwd)/$(basename "$2")"); shift 2 ;;
    --out) out=$2; shift 2 ;;
    *) echo "usage: $0 [--patch FILE]... [--out DIR]" >&2; exit 2 ;;
  esac
done

fail() {
  echo "CLOCK GATES FAIL: $*"
  exit 1
}

mkdir -p "$out"
out=$(cd "$out" && pwd)
rm -rf "$out/rtl" "$out/obj"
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
# The same Verilator options as the bench. A gate named in the harness that
# the RTL does not hold is an error here.
verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --timescale 1ns/1ps \
  --top-module clock_gates_tb -Mdir "$out/obj" \
  "$cells/sg13g2_udp.v" "$cells/sg13g2_stdcell.v" \
  "$srams/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  "$srams/RM_IHPSG13_1P_256x64_c2_bm_bist.v" \
  "$srams/RM_IHPSG13_1P_512x64_c2_bm_bist.v" \
  "$out"/rtl/*.sv "$here/clock_gates_tb.sv" >"$out/build.log" 2>&1 \
  || { grep -m 20 '%Error' "$out/build.log"; fail "Verilator build failed, see $out/build.log"; }

# RUN
"$out/obj/Vclock_gates_tb" >"$out/sim.log" 2>&1
status=$?
cat "$out/sim.log"
last=$(grep '^CLOCK GATES' "$out/sim.log" | tail -n 1)
[[ $status -eq 0 && $last == "CLOCK GATES PASS: 0 failures" ]] || { echo "CLOCK GATES FAIL"; exit 1; }
