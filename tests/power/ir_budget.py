import argparse
import json
import os
import re
import sys

NETS = ["VDD", "VSS"]
SCALE = 1.25
LIMIT_PCT = 2.0


class InputError(Exception):
    pass


def level_drops(name, folder):
    path = os.path.join(folder, "report.json")
    if not os.path.isfile(path):
        raise InputError(f"{name}: {path} is missing")
    try:
        with open(path) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        raise InputError(f"{name}: {path} cannot be read ({error})")

    checks = report.get("checks", {})
    power = {item.get("name"): item for item in checks.get("power", {}).get("items", [])}
    total = power.get("total", {}).get("text", "")
    if power.get("total", {}).get("status") != "pass" or "on the run test=workload," not in total:
        raise InputError(f"{name}: {path} has no power from the full-load run test=workload ({total or 'no total item'})")

    items = {item.get("name"): item for item in checks.get("ir", {}).get("items", [])}
    drops = {}
    for net in NETS:
        item = items.get(f"drop/{net}")
        if item is None:
            raise InputError(f"{name}: {path} has no ir item drop/{net}")
        match = re.match(r"\s*([0-9.eE+-]+) % \(at most ([0-9.]+)\), ([0-9.eE+-]+) mV", item.get("text", ""))
        if match is None:
            raise InputError(f"{name}: ir item drop/{net} cannot be read: {item.get('text')!r}")
        drops[net] = (float(match.group(1)), float(match.group(2)), float(match.group(3)))
        print(f"{name:10s} {net} {drops[net][0]:.4f}% ({drops[net][2]:.3f} mV) at full load, "
              f"level limit {drops[net][1]:.1f}%")
    return drops


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--part", default="build/signoff/power/harar_part/workload",
                        help="the partition's full-load run with the ir check")
    parser.add_argument("--top", default="build/signoff/power/harar_rot/workload", help="the top's full-load run")
    args = parser.parse_args()

    levels = {}
    faults = []
    for name, folder in (("harar_part", args.part), ("harar_rot", args.top)):
        try:
            levels[name] = level_drops(name, folder)
        except InputError as error:
            faults.append(str(error))

    # A partition sits on the top's grid, so its worst drop is taken on top of the top's worst.
    if len(levels) == 2:
        for net in NETS:
            full = levels["harar_rot"][net][0] + levels["harar_part"][net][0]
            scaled = SCALE * full
            verdict = "pass" if scaled <= LIMIT_PCT else "over"
            print(f"chip {net} {full:.4f}% at full load, {scaled:.4f}% at {SCALE} times "
                  f"(at most {LIMIT_PCT:.1f}%) {verdict}")
            if scaled > LIMIT_PCT:
                faults.append(f"{net} drops {scaled:.4f}% at {SCALE} times full load, over {LIMIT_PCT:.1f}%")
    else:
        faults.append("the chip's drop needs both levels")

    for fault in faults:
        print(f"FAIL: {fault}")
    print("IR FAIL" if faults else "IR PASS")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
