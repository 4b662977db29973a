import argparse
import csv
import re
import sys

import odb

DELAY = re.compile(r"^set_(input|output)_delay\s+(\S+)\s+-clock\s+\[get_clocks \{(\S+)\}\].*\s-(max|min)\s.*"
                   r"\[get_ports \{([^}]+)\}\]\s*$")


def budgets(path):
    """Largest -max port delay and its clock for every port of a written SDC."""
    found = {}
    with open(path) as source:
        for line in source:
            match = DELAY.match(line)
            if not match or match.group(4) != "max":
                continue
            value = float(match.group(2))
            for port in match.group(5).split():
                if port not in found or value > found[port][0]:
                    found[port] = (value, match.group(3))
    if not found:
        sys.exit(f"FAIL: no port delay in {path}")
    return found


def side(box, die):
    distances = {
        "west": box.xMin() - die.xMin(),
        "east": die.xMax() - box.xMax(),
        "south": box.yMin() - die.yMin(),
        "north": die.yMax() - box.yMax(),
    }
    return min(distances, key=distances.get)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", required=True)
    parser.add_argument("--func", required=True)
    parser.add_argument("--shift", required=True)
    parser.add_argument("output")
    args = parser.parse_args()

    db = odb.dbDatabase.create()
    odb.read_db(db, args.odb)
    block = db.getChip().getBlock()
    die = block.getDieArea()
    scale = block.getDbUnitsPerMicron()
    func = budgets(args.func)
    shift = budgets(args.shift)

    # ONE ROW PER PIN SHAPE
    rows = []
    for bterm in block.getBTerms():
        name = bterm.getName()
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                centre_x = (box.xMin() + box.xMax()) / 2 / scale
                centre_y = (box.yMin() + box.yMax()) / 2 / scale
                func_delay, clock = func.get(name, ("", ""))
                shift_delay = shift.get(name, ("", ""))[0]
                rows.append([name, bterm.getIoType().lower(), side(box, die), box.getTechLayer().getName(),
                             f"{centre_x:.3f}", f"{centre_y:.3f}", clock, func_delay, shift_delay])
    order = {"north": 0, "east": 1, "south": 2, "west": 3}
    rows.sort(key=lambda row: (order[row[2]], float(row[4]) if row[2] in ("north", "south") else float(row[5])))

    with open(args.output, "w", newline="") as target:
        table = csv.writer(target)
        table.writerow(["pin", "direction", "side", "layer", "x_um", "y_um", "clock",
                        "func_max_ns", "shift_max_ns"])
        table.writerows(rows)

    signals = [row for row in rows if row[0] not in ("VDD", "VSS")]
    print(f"{len(signals)} signal pins and {len(rows) - len(signals)} supply taps written to {args.output}")
    for row in rows:
        if row[0] in ("VDD", "VSS"):
            print("tap", " ".join(row[:6]))


main()
