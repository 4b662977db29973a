#!/usr/bin/env bash
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD_DIR:-$root/build}
out=
rtl=$root/rtl
patches=()
final=
part_netlist=
top_netlist=
while [[ $# -gt 0 ]]; do
  case $1 in
    --rtl) rtl=$2; shift 2 ;;
    --patch) patches+=("$(cd "$(dirname "$2")" && pwd)/$(basename "$2")"); shift 2 ;;
    --final) final=$2; shift 2 ;;
    --part-netlist) part_netlist=$2; shift 2 ;;
    --top-netlist) top_netlist=$2; shift 2 ;;
    --out) out=$2; shift 2 ;;
    *) echo "usage: $0 [--final harar_part|harar_rot] [--part-netlist FILE] [--top-netlist FILE]" \
         "[--rtl DIR] [--patch FILE]... [--out DIR]" >&2; exit 2 ;;
  esac
done

fail() {
  echo "RESET X FAIL: $*"
  exit 1
}

# ROUTED NETLISTS
# --final harar_part puts the routed partition into the top RTL, and
# --final harar_rot puts it into the routed top as well.
case $final in
  '') ;;
  harar_part) part_netlist=${part_netlist:-$build/harar_part/results/6_final.v} ;;
  harar_rot)
    part_netlist=${part_netlist:-$build/harar_part/results/6_final.v}
    top_netlist=${top_netlist:-$build/harar_rot/results/6_final.v} ;;
  *) echo "--final takes harar_part or harar_rot" >&2; exit 2 ;;
esac
if [[ -n $final ]]; then
  out=${out:-$build/checks/reset_x_final/$final}
fi
out=${out:-$build/checks/reset_x}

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
cell_models=$cells/sg13g2_stdcell.v

# NETLISTS
# A netlist replaces the RTL of its module. The copy renames the flattened
# SRAM instances (\u_state_mem.u_macro becomes u_state_mem_macro) so that the
# bench can name their pins, and the flops get the 0.1 ns output delay of
# the scan shift simulation, because the clock tree buffers have no delay.
defines=()
netlists=()
rm -f "$out"/*_netlist.v
if [[ -n $part_netlist || -n $top_netlist ]]; then
  sed 's/^\(\s*\)buf (Q, int_fwire_IQ);/\1buf #0.1 (Q, int_fwire_IQ);/' "$cell_models" >"$out/cells.v"
  grep -q 'buf #0.1 (Q, int_fwire_IQ);' "$out/cells.v" || fail "no flop output found in the kit's cell models"
  cell_models=$out/cells.v
fi
for entry in "harar_part:$part_netlist:PART_NETLIST:2" "harar_rot:$top_netlist:TOP_NETLIST:5"; do
  IFS=: read -r module source define memories <<<"$entry"
  [[ -n $source ]] || continue
  [[ -s $source ]] || fail "no netlist $source"
  grep -q "^module $module " "$source" || fail "$source has no module $module"
  sed 's/^\(\s*RM_IHPSG13_\S*\) \\\([A-Za-z0-9_]*\)\.u_macro /\1 \2_macro /' "$source" >"$out/${module}_netlist.v"
  renamed=$(grep -c '^\s*RM_IHPSG13_\S* [A-Za-z0-9_]*_macro ' "$out/${module}_netlist.v")
  echo "$module from $source ($renamed SRAM instances)"
  [[ $renamed -eq $memories ]] || fail "$source: $renamed of $memories SRAM instances found"
  rm -f "$out/rtl/$module.sv"
  netlists+=("$out/${module}_netlist.v")
  defines+=("-D$define")
done

# SIMULATION
iverilog -g2012 -o "$out/sim.vvp" -s reset_x_tb "${defines[@]}" \
  "$cells/sg13g2_udp.v" "$cell_models" \
  "$srams/RM_IHPSG13_1P_core_behavioral_bm_bist.v" \
  "$srams/RM_IHPSG13_1P_256x64_c2_bm_bist.v" \
  "$srams/RM_IHPSG13_1P_512x64_c2_bm_bist.v" \
  "$out"/rtl/*.sv "${netlists[@]}" "$root/tests/reset_x/reset_x_tb.sv" >"$out/compile.log" 2>&1
status=$?
grep -e 'error' -e 'syntax' "$out/compile.log" | grep -v 'sorry: ifnone' | head -n 20
[[ $status -eq 0 ]] || fail "Icarus cannot compile the sources, see $out/compile.log"

vvp -n "$out/sim.vvp" >"$out/sim.log" 2>&1
status=$?
grep -e '^unknown ' -e 'control outputs' -e '^RESET X' "$out/sim.log"
echo "run time $(( $(date +%s) - start )) s"

last=$(grep '^RESET X' "$out/sim.log" | tail -n 1)
[[ $status -eq 0 && $last == "RESET X PASS" ]]
