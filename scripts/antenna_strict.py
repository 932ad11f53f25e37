"""Read the strict antenna deck's report and fail on any gate over the ratio that may stand.

Usage: antenna_strict.py REPORT.lyrdb SUMMARY.txt [STAND]

The deck (scripts/antenna_strict.sh) flags a gate in Ant.b_<layer> when the metal joined to it, summed from
Metal1 up to that layer, is 200 times its area or more; at each layer it counts no metal of a stage at which a
diffusion (a driver or a diode) is already joined to the gate. A flagged gate appears again in each layer above.
This script takes each gate's worst cumulative ratio, lists every flagged gate, and fails where one is over
STAND (default 220), where any other rule has an item, or where the report cannot be read in full.

The deck runs hierarchically: a gate that is flagged alike in every copy of a cell (a partition, say) is
reported once, in that cell's coordinates, and one that differs between copies in the top's. A gate is
therefore named by its cell and its polygon in that cell.
"""
import re
import sys
import xml.etree.ElementTree as ET

RATIO_OF_LAYER = {
    "Metal1": "m1_ratio", "Metal2": "sum_m1_m2", "Metal3": "sum_m1_m3", "Metal4": "sum_m1_m4",
    "Metal5": "sum_m1_m5", "TopMetal1": "sum_m1_tm1", "TopMetal2": "sum_m1_tm2",
}
LIMIT = 200.0


def main():
    if len(sys.argv) not in (3, 4):
        sys.exit(__doc__)
    report, summary = sys.argv[1], sys.argv[2]
    stand = float(sys.argv[3]) if len(sys.argv) == 4 else 220.0
    try:
        root = ET.parse(report).getroot()
    except (OSError, ET.ParseError) as error:
        sys.exit(f"antenna-strict: cannot read {report}: {error}")
    categories = [c.findtext("name") for c in root.iter("category")]
    expected = {f"Ant.b_{layer}" for layer in RATIO_OF_LAYER}
    missing = expected - set(categories)
    if missing:
        sys.exit(f"antenna-strict: the report has no category {', '.join(sorted(missing))}; the deck did not run in full")
    items = root.find("items")
    if items is None:
        sys.exit("antenna-strict: the report has no items section")

    gates = {}  # (cell, polygon) -> (ratio, layer)
    other = {}
    for item in items.findall("item"):
        category = (item.findtext("category") or "").strip("'")
        values = [v.text or "" for v in item.iter("value")]
        polygons = [v for v in values if v.startswith("polygon: ")]
        match = re.fullmatch(r"Ant\.b_(\w+)", category)
        if not match:
            other[category] = other.get(category, 0) + 1
            continue
        layer = match.group(1)
        if layer not in RATIO_OF_LAYER or len(polygons) != 1:
            sys.exit(f"antenna-strict: unparsed item in {category}: {values[:2]}")
        tag = RATIO_OF_LAYER[layer]
        ratios = [v for v in values if v.startswith(f"[#{tag}] float: ")]
        if len(ratios) != 1:
            sys.exit(f"antenna-strict: item in {category} has no {tag} value")
        ratio = float(ratios[0].split(": ", 1)[1])
        cell = (item.findtext("cell") or "").strip()
        if not cell:
            sys.exit(f"antenna-strict: item in {category} names no cell")
        gate = (cell, polygons[0][len("polygon: "):])
        if gate not in gates or ratio > gates[gate][0]:
            gates[gate] = (ratio, layer)

    over_stand = sorted((g for g in gates.items() if g[1][0] > stand), key=lambda g: -g[1][0])
    lines = [
        f"report: {report}",
        f"gates over the limit of {LIMIT:g}: {len(gates)}; over {stand:g}: {len(over_stand)}",
        f"items of other antenna rules: {sum(other.values())} {dict(sorted(other.items()))}",
    ]
    for (cell, polygon), (ratio, layer) in sorted(gates.items(), key=lambda g: -g[1][0]):
        box = [float(n) for n in re.findall(r"-?[\d.]+", polygon)]
        x, y = min(box[0::2]), min(box[1::2])
        lines.append(f"  {ratio:9.1f} on {layer:9s} gate at ({x:.2f}, {y:.2f}) um in {cell}")
    with open(summary, "w") as out:
        out.write("\n".join(lines) + "\n")
    print("\n".join(lines[:40]))
    if over_stand or other:
        sys.exit(f"antenna-strict: FAIL ({len(over_stand)} gates over {stand:g}, {sum(other.values())} items of other rules)")
    print(f"antenna-strict: pass ({len(gates)} gates between {LIMIT:g} and {stand:g})")


main()
