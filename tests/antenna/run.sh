#!/usr/bin/env bash
# Usage: run.sh GDS TOPCELL OUT_DIR [ODB]
set -u
gds=$1
top=$2
out=$3
odb=${4:-}
root=$(cd "$(dirname "$0")/../.." && pwd)
decks=$PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks

mkdir -p "$out"
rm -f "$out/antenna.lyrdb"
if [ ! -f "$gds" ]; then
  echo "ANTENNA FAIL: no layout $gds"
  exit 1
fi

# STRICT DECK
# The kit's deck takes a net with any diffusion on it as protected on every layer.
# This copy counts a diode or a driver only from the layer that joins it to the
# gate, and judges every net against the unprotected ratio.
sed -e 's/area(d) > 0.16 ? 1 : 0/0/' \
    -e 's/{ var =>/{ "d" => diode, var =>/' \
    -e 's/area(#{var})/area(d) > 0.16 ? 0 : &/' \
    -e "s|^ *script_dir = .*|script_dir = '$decks'|" \
    "$decks/antenna.drc" > "$out/strict.drc"
edits=$(grep -c -e "put('has_diode', 0)" -e '{ "d" => diode, var =>' -e 'area(d) > 0.16 ? 0 : area(#{var})' "$out/strict.drc")
if [ "$edits" -ne 3 ]; then
  echo "ANTENNA FAIL: $edits of the 3 edits took in the copy of the kit's deck"
  exit 1
fi

start=$(date +%s)
klayout -b -r "$out/strict.drc" -rd input="$gds" -rd topcell="$top" -rd report="$out/antenna.lyrdb" \
  -rd threads="${ANTENNA_THREADS:-2}" > "$out/klayout.log" 2>&1
status=$?
echo "klayout ran $(( $(date +%s) - start )) s, exit status $status ($out/klayout.log)"
if [ $status -ne 0 ]; then
  tail -n 20 "$out/klayout.log"
  echo "ANTENNA FAIL: klayout stopped"
  exit 1
fi

python3 "$root/tests/antenna/report.py" "$out/antenna.lyrdb" --points "$out/gates.txt"
status=$?
if [ $status -ne 0 ] && [ -n "$odb" ] && [ -s "$out/gates.txt" ]; then
  ANTENNA_ODB=$odb ANTENNA_POINTS=$out/gates.txt openroad -no_init -no_splash -exit "$root/tests/antenna/locate.tcl" \
    2>&1 | grep '^('
fi
exit $status
