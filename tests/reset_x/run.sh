#!/usr/bin/env bash
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD_DIR:-$root/build}
out=$build/checks/reset_x
rtl=$root/rtl
patches=()
while [[ $# -gt 0 ]]; do
  case $1 in
    --rtl) rtl=$2; shift 2 ;;
    --patch) patches+=("$(cd "$(dirname "$2")" && pwd)/$(basename "$2")"); shift 2 ;;
    --out) out=$2; shift 2 ;;
    *) echo "usage: $0 [--rtl DIR] [--patch FILE]... [--out DIR]" >&2; exit 2 ;;
  esac
done

fail() {
  echo "RESET X FAIL: $*"
  exit 1
}

start=$(date +%s)
mkdir -p "$out"
out=$(cd "$out" && pwd)
rm -rf "$out/rtl"
mkdir "$out/rtl"

# SOURCES
# Patches are applied to a copy, never to rtl/.
ls "$rtl"/*.sv >/dev/null 2>&1 || fail "no RTL in $rtl"
cp "$rtl"/*.sv "$out/rtl/"
rm -f "$out/patch.log"
for patch_file in "${patches[@]}"; do
  patch -d "$out/rtl" -p1 --no-backup-if-mismatch <"$patch_file" >>"$out/patch.log" 2>&1 \
    || fail "$(basename "$patch_file") does not apply, see $out/patch.log"
  echo "applied $(basename "$patch_file")"
done

cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
srams=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog

# SIMULATION
iverilog -g2012 -o "$out/sim.vvp" -s reset_x_tb \
  "$cells/sg13g2_udp.v" "$cells/sg13g2_stdcell.v" \
  "$srams/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  "$srams/RM_IHPSG13_1P_256x64_c2_bm_bist.v" \
  "$srams/RM_IHPSG13_1P_512x64_c2_bm_bist.v" \
  "$out"/rtl/*.sv "$root/tests/reset_x/reset_x_tb.sv" >"$out/compile.log" 2>&1
status=$?
grep -e 'error' -e 'syntax' "$out/compile.log" | grep -v 'sorry: ifnone' | head -n 20
[[ $status -eq 0 ]] || fail "Icarus cannot compile the RTL, see $out/compile.log"

vvp -n "$out/sim.vvp" >"$out/sim.log" 2>&1
status=$?
grep -e '^unknown ' -e 'control outputs' -e '^RESET X' "$out/sim.log"
echo "run time $(( $(date +%s) - start )) s"

last=$(grep '^RESET X' "$out/sim.log" | tail -n 1)
[[ $status -eq 0 && $last == "RESET X PASS" ]]
