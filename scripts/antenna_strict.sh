#!/usr/bin/env bash
# Strict antenna check on a GDS: antenna_strict.sh GDS TOPCELL OUT_DIR
#
# The kit's antenna deck counts any diffusion on a net as a protection diode, even one that only a higher metal
# joins to the gate, so it passes nets whose gates see the lower metal unprotected while it is etched. This copy
# of the deck, written at run time into OUT_DIR, counts a diffusion (a driver or a diode) only at the stages at
# which it is joined, and reads the metal and gates inside the partitions' and SRAMs' layouts, which the flow's
# check_antennas does not see. scripts/antenna_strict.py then reads the report.
set -euo pipefail
gds=$1 top=$2 out=$3
# klayout reads a relative report path from the layout's folder
gds=$(realpath -m "$gds") out=$(realpath -m "$out")
deck_dir=$PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
test -f "$deck_dir/antenna.drc" || { echo "antenna-strict: no deck at $deck_dir" >&2; exit 1; }
test -f "$gds" || { echo "antenna-strict: no layout $gds" >&2; exit 1; }
rm -rf "$out"
mkdir -p "$out"
sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
  -e "s|^ *script_dir = .*|script_dir = '$deck_dir'|" "$deck_dir/antenna.drc" > "$out/strict.drc"
# Each edit must have taken, or the copy is the kit's deck
test "$(grep -c '"d" => diode' "$out/strict.drc")" -ge 1 && grep -q 'area(d) > 0.16 ? 0 : area' "$out/strict.drc" &&
  ! grep -q 'area(d) > 0.16 ? 1 : 0' "$out/strict.drc" ||
  { echo "antenna-strict: the kit's deck no longer takes the edits" >&2; exit 1; }
klayout -b -r "$out/strict.drc" -rd input="$gds" -rd topcell="$top" -rd report="$out/antenna.lyrdb" \
  -rd threads="${ANTENNA_THREADS:-4}" > "$out/klayout.log" 2>&1 ||
  { tail -20 "$out/klayout.log"; echo "antenna-strict: klayout failed" >&2; exit 1; }
python3 "$(dirname "$0")/antenna_strict.py" "$out/antenna.lyrdb" "$out/summary.txt"
