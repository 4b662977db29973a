#!/usr/bin/env bash
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
here=$root/tests/scan_shift
level=${1:-}
if [[ $level != harar_part && $level != harar_rot ]]; then
  echo "usage: $0 harar_part|harar_rot [--final] [--odb FILE] [--netlist FILE] [--chains FILE] [--out DIR] [--with-partitions] [--plusarg NAME]" >&2
  exit 2
fi
shift

build=${BUILD_DIR:-$root/build}
odb=$build/$level/results/3_place.odb
chains=$build/$level/results/scan_chains.tcl
netlist=
out=
final=0
with_partitions=0
plusargs=()
while [[ $# -gt 0 ]]; do
  case $1 in
    --final) final=1; shift ;;
    --with-partitions) with_partitions=1; shift ;;
    --odb) odb=$2; shift 2 ;;
    --netlist) netlist=$2; shift 2 ;;
    --chains) chains=$2; shift 2 ;;
    --out) out=$2; shift 2 ;;
    --plusarg) plusargs+=("+$2"); shift 2 ;;
    *) echo "unknown option $1" >&2; exit 2 ;;
  esac
done

fail() {
  echo "SCAN FAIL: $*"
  exit 1
}

# The routed netlist is read as the flow wrote it, with its clock tree and
# hold buffers. The placed one is written from the database.
if [[ $final -eq 1 ]]; then
  netlist=${netlist:-$build/$level/results/6_final.v}
  out=${out:-$build/checks/scan_shift_final/$level}
fi
out=${out:-$build/checks/scan_shift/$level}

mkdir -p "$out"
out=$(cd "$out" && pwd)
start=$(date +%s)

# NETLIST
if [[ -z $netlist ]]; then
  [[ -f $odb ]] || fail "no database $odb"
  netlist=$out/$level.v
  SCAN_ODB=$odb SCAN_NETLIST=$netlist openroad -no_init -no_splash -exit "$here/write_netlist.tcl" \
    >"$out/write_netlist.log" 2>&1 || fail "write_verilog failed, see $out/write_netlist.log"
fi
[[ -s $netlist ]] || fail "no netlist $netlist"
[[ -f $chains ]] || fail "no chain listing $chains"

# PARTITIONS
# At the top the partitions are empty modules, or with --with-partitions the
# placed partition netlist, whose chains then shift through the top's ports.
groups=("$root/flow/$level/plan.json" "$chains" dut 0)
partition=$here/harar_part_stub.sv
if [[ $level == harar_rot && $with_partitions -eq 1 ]]; then
  part_chains=$build/harar_part/results/scan_chains.tcl
  [[ -f $part_chains ]] || fail "no chain listing $part_chains"
  if [[ $final -eq 1 ]]; then
    partition=$build/harar_part/results/6_final.v
    [[ -s $partition ]] || fail "no netlist $partition"
  else
    part_odb=$build/harar_part/results/3_place.odb
    [[ -f $part_odb ]] || fail "no database $part_odb"
    partition=$out/harar_part.v
    SCAN_ODB=$part_odb SCAN_NETLIST=$partition openroad -no_init -no_splash -exit "$here/write_netlist.tcl" \
      >"$out/write_partition.log" 2>&1 || fail "write_verilog failed, see $out/write_partition.log"
  fi
  for p in 0 1 2 3; do
    groups+=("$root/flow/harar_part/plan.json" "$part_chains" "dut.u_part$p" $((4 * p)))
  done
fi

# CHAIN TABLE
tclsh "$here/chain_table.tcl" "$out/chain_table.svh" "${groups[@]}" \
  >"$out/chain_table.log" 2>&1 || fail "$(cat "$out/chain_table.log")"

# CELL MODELS
# The kit's flop outputs get 0.1 ns of delay. With none, a flop whose clock
# passes more buffers than its neighbor's (once the clock tree is built) sees
# the neighbor's new value in the same time step and loses a bit.
cells=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_stdcell/verilog
srams=$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
sed 's/^\(\s*\)buf (Q, int_fwire_IQ);/\1buf #0.1 (Q, int_fwire_IQ);/' "$cells/sg13g2_stdcell.v" >"$out/cells.v"
delayed=$(grep -c 'buf #0.1 (Q, int_fwire_IQ);' "$out/cells.v")
[[ $delayed -gt 0 ]] || fail "no flop output found in the kit's cell models"

sources=("$cells/sg13g2_udp.v" "$out/cells.v"
  "$srams/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  "$srams/RM_IHPSG13_1P_256x64_c2_bm_bist.v"
  "$srams/RM_IHPSG13_1P_512x64_c2_bm_bist.v"
  "$netlist")
defines=()
if [[ $level == harar_rot ]]; then
  sources+=("$partition")
  defines+=(-DLEVEL_TOP)
fi

# SIMULATION
iverilog -g2012 -o "$out/sim.vvp" -s scan_shift_tb -I "$out" "${defines[@]}" \
  "${sources[@]}" "$here/scan_shift_tb.sv" >"$out/compile.log" 2>&1 \
  || { grep -m 20 -i error "$out/compile.log"; fail "compile failed, see $out/compile.log"; }
vvp -n "$out/sim.vvp" "${plusargs[@]}" >"$out/sim.log" 2>&1
status=$?
grep -e '^chain ' -e '^  scan_in' -e '^SCAN ' "$out/sim.log"
echo "run time $(( $(date +%s) - start )) s"

last=$(grep '^SCAN ' "$out/sim.log" | tail -n 1)
[[ $status -eq 0 && $last == "SCAN PASS"* ]]
