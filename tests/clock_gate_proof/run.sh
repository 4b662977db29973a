#!/usr/bin/env bash
set -u

root=$(cd "$(dirname "$0")/../.." && pwd)
build=${BUILD_DIR:-$root/build}
jobs=${JOBS:-2}
out=
rtl=$root/rtl
patches=()
tasks=()
modules=()
while [[ $# -gt 0 ]]; do
  case $1 in
    --rtl) rtl=$2; shift 2 ;;
    --patch) patches+=("$(cd "$(dirname "$2")" && pwd)/$(basename "$2")"); shift 2 ;;
    --task) tasks+=("$2"); shift 2 ;;
    --out) out=$2; shift 2 ;;
    register_bus|model_engine) modules+=("$1"); shift ;;
    *) echo "usage: $0 [--rtl DIR] [--patch FILE]... [--task bmc|induction|pdr|cover]... [--out DIR]" \
         "[register_bus] [model_engine]" >&2; exit 2 ;;
  esac
done
[[ ${#modules[@]} -gt 0 ]] || modules=(register_bus model_engine)
[[ ${#tasks[@]} -gt 0 ]] || tasks=(bmc induction pdr cover)
out=${out:-$build/checks/gate_proof}

fail() {
  echo "GATE PROOF FAIL: $*"
  exit 1
}

command -v sby >/dev/null || fail "sby not found"
start=$(date +%s)
mkdir -p "$out"
out=$(cd "$out" && pwd)

# SOURCES
# The proof files name the RTL as ../../rtl, so the copy keeps that layout.
# Patches are applied to the copy, never to rtl/.
tree=$out/tree
rm -rf "$tree"
mkdir -p "$tree/rtl" "$tree/tests/clock_gate_proof"
ls "$rtl"/*.sv >/dev/null 2>&1 || fail "no RTL in $rtl"
cp "$rtl"/*.sv "$tree/rtl/"
cp "$root"/tests/clock_gate_proof/*.sv "$root"/tests/clock_gate_proof/*.sby "$tree/tests/clock_gate_proof/"
rm -f "$out/patch.log"
for patch_file in "${patches[@]}"; do
  patch -d "$tree/rtl" -p1 --no-backup-if-mismatch <"$patch_file" >>"$out/patch.log" 2>&1 \
    || fail "$(basename "$patch_file") does not apply, see $out/patch.log"
  echo "applied $(basename "$patch_file")"
done

# PROOFS
# Every task of one module runs in one sby call, at most $jobs at a time.
status=0
for module in "${modules[@]}"; do
  for task in "${tasks[@]}"; do
    rm -rf "${out:?}/${module}_$task"
  done
  (cd "$tree/tests/clock_gate_proof" && sby -f -j "$jobs" --prefix "$out/$module" "$module.sby" "${tasks[@]}") \
    >"$out/$module.log" 2>&1

  for task in "${tasks[@]}"; do
    work=$out/${module}_$task
    log=$work/logfile.txt
    if [[ ! -s $work/status || ! -s $log ]]; then
      echo "$module $task: no result, see $out/$module.log"
      status=1
      continue
    fi
    read -r result _ seconds <"$work/status"

    # Elaboration warnings other than these two can leave a port or a
    # register out of the comparison.
    warnings=$(grep -h '^Warning:' "$work"/model/design*.log \
      | grep -v -e "Latch inferred for signal \`\\\\clock_gate.\\\\enable_latched'" \
                -e 'Replacing memory \\remaining with list of registers')
    if [[ -n $warnings ]]; then
      echo "$warnings" | head -n 5
      echo "$module $task: warnings in elaboration, see $work/model"
      status=1
      continue
    fi

    case $result:$task in
      PASS:bmc)
        depth=$(grep -o 'Checking assertions in step [0-9]*' "$log" | tail -n 1 | grep -o '[0-9]*$')
        echo "$module bmc PASS: no difference in steps 0 to $depth ($(( (depth + 1) / 2 )) clk_core edges), $seconds s" ;;
      PASS:induction)
        echo "$module induction PASS: $(grep -o 'successful proof by k-induction' "$log" | head -n 1)," \
          "depth $(awk '/^ *depth/ { print $2 }' "$work/config.sby"), $seconds s" ;;
      PASS:pdr)
        echo "$module pdr PASS: $(grep -o 'Property proved' "$log" | head -n 1), $seconds s" ;;
      PASS:cover)
        echo "$module cover PASS: $seconds s"
        grep -o 'reached cover statement [^ ]* .* step [0-9]*' "$log" \
          | sed -E 's/reached cover statement [^.]*\.([^ ]*) .* step ([0-9]*)/  \1 reached in step \2/' ;;
      FAIL:cover)
        echo "$module cover FAIL: $(grep -o 'unreached cover statement [^ ]*' "$log" | sed 's/.*\.//' | tr '\n' ' ')"
        status=1 ;;
      FAIL:*)
        step=$(grep -o 'failed assertion .* step [0-9]*' "$log" | head -n 1 | grep -o '[0-9]*$')
        trace=$(grep -o -E 'counterexample trace( \[basecase\])?: .*' "$log" | head -n 1 | sed 's/.*: //')
        failed=$(grep -o 'failed assertion [^ ]*' "$log" | sed 's/.*\.//' | sort -u | tr '\n' ' ')
        if [[ -n $step && -s $trace ]]; then
          echo "$module $task FAIL: counterexample of $(( step + 1 )) steps ($(( (step + 1) / 2 )) clk_core edges)," \
            "failed ${failed% }, $trace"
        else
          echo "$module $task FAIL without a counterexample, see $log"
        fi
        status=1 ;;
      *)
        echo "$module $task $result: not decided, see $log"
        status=1 ;;
    esac
  done
done

echo "run time $(( $(date +%s) - start )) s"
if [[ $status -eq 0 ]]; then
  echo "GATE PROOF PASS"
else
  echo "GATE PROOF FAIL"
fi
exit $status
