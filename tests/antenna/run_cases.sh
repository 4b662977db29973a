#!/usr/bin/env bash
# The strict antenna check on three one-gate layouts: a gate on 160 um2 of Metal1
# alone and with a diffusion joined on Metal2 must fail, and with the diffusion
# joined on Metal1 it must pass.
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)
out=${BUILD_DIR:-$root/build}/antenna_cases
mkdir -p "$out"
klayout -b -r "$root/tests/antenna/make_cases.py" -rd out="$out" || { echo "ANTENNA CASES FAIL: no layouts"; exit 1; }

status=0
for case in unprotected:fail driver_on_metal2:fail driver_on_metal1:pass; do
  name=${case%%:*}
  want=${case##*:}
  if ANTENNA_THREADS=1 "$root/tests/antenna/run.sh" "$out/$name.gds" "$name" "$out/$name" > "$out/$name.log" 2>&1; then
    got=pass
  else
    got=fail
  fi
  if grep -q "klayout stopped\|edits of the 3\|did not finish\|cannot read" "$out/$name.log"; then
    got=broken
  fi
  if [ "$got" = "$want" ]; then
    echo "case $name: $got as expected"
  else
    echo "case $name: $got, expected $want"
    cat "$out/$name.log"
    status=1
  fi
done
exit $status
