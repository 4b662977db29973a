"""Lists the gates of a strict antenna run and fails on any."""
import argparse
import re
import sys
import xml.etree.ElementTree as ElementTree

LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
VIAS = ["Via1", "Via2", "Via3", "Via4", "TopVia1", "TopVia2"]
LAYER_SUMS = ["m1_ratio", "sum_m1_m2", "sum_m1_m3", "sum_m1_m4", "sum_m1_m5", "sum_m1_tm1", "sum_m1_tm2"]
VIA_SUMS = ["sum_v1", "sum_v1_v2", "sum_v1_v3", "sum_v1_v4", "sum_v1_tv1", "sum_v1_tv2"]
RULES = ["Ant.b_" + name for name in LAYERS] + ["Ant.d_" + name for name in VIAS]


def fail(message):
    print(f"ANTENNA FAIL: {message}")
    sys.exit(1)


parser = argparse.ArgumentParser()
parser.add_argument("report")
parser.add_argument("--points", help="file for the gate points, one 'x y' in um per line")
args = parser.parse_args()

try:
    root = ElementTree.parse(args.report).getroot()
except (OSError, ElementTree.ParseError) as error:
    fail(f"cannot read {args.report}: {error}")

categories = {element.findtext("name") for element in root.iter("category") if element.find("name") is not None}
missing = [rule for rule in RULES if rule not in categories]
if missing:
    fail(f"the run wrote no category {', '.join(missing)}, so it did not finish")

# One entry per gate: the first rule that it breaks, with the cumulative ratio there
gates = {}
items = 0
for item in root.iter("item"):
    items += 1
    category = item.findtext("category", "").strip("'")
    cell = item.findtext("cell", "")
    values = [value.text or "" for value in item.iter("value")]
    polygon = next((value for value in values if value.startswith("polygon: ")), None)
    if polygon is None:
        fail(f"item of {category} in {cell} without a polygon")
    ratios = {}
    for value in values:
        match = re.match(r"\[#(\w+)\] float: (\S+)$", value)
        if match:
            ratios[match.group(1)] = float(match.group(2))
    if category.startswith("Ant.b_") and category[6:] in LAYERS:
        order = LAYERS.index(category[6:])
        ratio = ratios.get(LAYER_SUMS[order])
    elif category.startswith("Ant.d_") and category[6:] in VIAS:
        order = len(LAYERS) + VIAS.index(category[6:])
        ratio = ratios.get(VIA_SUMS[VIAS.index(category[6:])])
    else:
        order = 100
        ratio = None
    key = (cell, polygon)
    if key not in gates or order < gates[key][0]:
        gates[key] = (order, category, ratio)

points = []
for (cell, polygon), (order, category, ratio) in sorted(gates.items(), key=lambda entry: entry[1][:2]):
    numbers = [float(number) for number in re.findall(r"-?[\d.]+", polygon)]
    x = min(numbers[0::2])
    y = min(numbers[1::2])
    points.append((x, y))
    figure = "n/a" if ratio is None else f"{ratio:.1f}"
    print(f"{category:18s} ratio {figure:>8s}  gate at ({x:.3f}, {y:.3f}) um in {cell}")
if args.points:
    with open(args.points, "w") as output:
        for x, y in points:
            output.write(f"{x} {y}\n")

print(f"{len(gates)} gates over their limit ({items} items) in {args.report}")
if gates:
    fail(f"{len(gates)} gates over their antenna limit")
print("ANTENNA PASS")
