#!/usr/bin/env bash
# Pin antenna check: antenna_pins.sh ODB_OR_PINS GDS TOPCELL OUT_DIR
#
# The abstract of a hardened block carries no antenna values, so its parent's check_antennas and
# repair_antennas see no gate behind its pins. This check stands for the parent's worst wire: each input pin
# below TopMetal1 gets a stub of ANTENNA_STUB_UM (default 300) um of wire on its own layer, out of the die
# (scripts/antenna_stubs.py), and the strict antenna check (scripts/antenna_strict.sh) then runs on that copy of
# the layout. A gate behind a pin passes only where a diffusion joins it at or below the pin's layer. The pins
# come from the routed database (scripts/antenna_pins.tcl) or, for a file not ending in .odb, from that list.
set -euo pipefail
source=$1 gds=$2 top=$3 out=$4
here=$(cd "$(dirname "$0")" && pwd)
source=$(realpath -m "$source") gds=$(realpath -m "$gds") out=$(realpath -m "$out")
map=$FLOW_HOME/platforms/ihp-sg13g2/sg13g2.map
test -f "$map" || { echo "antenna-pins: no layer map at $map" >&2; exit 1; }
test -f "$source" || { echo "antenna-pins: no $source" >&2; exit 1; }
rm -rf "$out"
mkdir -p "$out"
if [[ $source == *.odb ]]; then
  ANTENNA_ODB=$source ANTENNA_PINS=$out/pins.txt openroad -no_init -exit "$here/antenna_pins.tcl" > "$out/pins.log" 2>&1 ||
    { tail -5 "$out/pins.log"; echo "antenna-pins: the pin list was not written" >&2; exit 1; }
else
  cp "$source" "$out/pins.txt"
fi
"${PYTHON_EXE:-python3}" "$here/antenna_stubs.py" "$gds" "$top" "$out/pins.txt" "$map" "$out/stubbed.gds" \
  "${ANTENNA_STUB_UM:-300}"
"$here/antenna_strict.sh" "$out/stubbed.gds" "$top" "$out/strict"
