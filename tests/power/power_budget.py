import argparse
import csv
import json
import os
import re
import sys

WORKLOADS = ["idle", "partial", "workload"]
IDLE_LIMIT_PCT = 15.0
PARTIAL_LIMIT_PCT = 45.0
SRAM_CELL = re.compile(r"RM_IHPSG13_")
PARTITION_CELL = "harar_part"


class InputError(Exception):
    pass


def read_report(folder, workload):
    path = os.path.join(folder, workload, "report.json")
    if not os.path.isfile(path):
        raise InputError(f"{path} is missing")
    try:
        with open(path) as handle:
            report = json.load(handle)
    except (OSError, ValueError) as error:
        raise InputError(f"{path} cannot be read ({error})")

    # The power check must have run whole on the named workload.
    check = report.get("checks", {}).get("power")
    if not isinstance(check, dict):
        raise InputError(f"{path} has no power check")
    items = {item.get("name"): item for item in check.get("items", [])}
    for name, item in items.items():
        if not name.startswith("pending/") and item.get("status") != "pass":
            raise InputError(f"{path}: power item {name} is {item.get('status')}: {item.get('text')}")
    total = items.get("total", {}).get("text", "")
    match = re.search(r"on the run (\S+),", total)
    if match is None or match.group(1) != f"test={workload}":
        raise InputError(f"{path} does not come from the run test={workload} ({total or 'no total item'})")

    figures = report.get("figures", {})
    values = {}
    for name in ("power_mw", "macro_power_mw"):
        value = figures.get(name)
        if not isinstance(value, (int, float)) or value < 0:
            raise InputError(f"{path}: figure {name} is missing or not a power ({value!r})")
        values[name] = float(value)
    if values["macro_power_mw"] > values["power_mw"]:
        raise InputError(f"{path}: macro_power_mw is larger than power_mw")
    databases = sorted(digest for name, digest in report.get("inputs", {}).items() if name.endswith(".odb"))
    if not databases:
        raise InputError(f"{path} names no database among its inputs")
    values["database"] = databases
    return values


def read_instances(folder, workload):
    path = os.path.join(folder, workload, "power", "instances.tsv")
    if not os.path.isfile(path):
        raise InputError(f"{path} is missing")
    sram_mw = 0.0
    partitions = []
    try:
        with open(path, newline="") as handle:
            for row in csv.DictReader(handle, delimiter="\t"):
                cell = row["cell"]
                if SRAM_CELL.match(cell):
                    sram_mw += 1000.0 * float(row["total_w"])
                elif cell == PARTITION_CELL:
                    partitions.append(1000.0 * float(row["total_w"]))
    except (OSError, KeyError, TypeError, ValueError) as error:
        raise InputError(f"{path} cannot be read ({error})")
    return sram_mw, partitions


def level_figures(name, folder, with_instances):
    figures = {}
    for workload in WORKLOADS:
        figures[workload] = read_report(folder, workload)
        if with_instances:
            figures[workload]["sram_mw"], figures[workload]["partitions"] = read_instances(folder, workload)
        else:
            figures[workload]["sram_mw"] = figures[workload]["macro_power_mw"]
        figures[workload]["cells_mw"] = figures[workload]["power_mw"] - figures[workload]["macro_power_mw"]
    if len({tuple(figures[workload]["database"]) for workload in WORKLOADS}) != 1:
        raise InputError(f"{name}: the three runs in {folder} were made on different databases")
    for workload in WORKLOADS:
        entry = figures[workload]
        print(f"{name:10s} {workload:9s} power {entry['power_mw']:9.4f} mW  macros {entry['macro_power_mw']:9.4f} mW"
              f"  SRAMs {entry['sram_mw']:8.4f} mW  standard cells {entry['cells_mw']:9.4f} mW")
    return figures


def ratio_line(label, value, full, limit=None):
    share = 100.0 * value / full
    verdict = ""
    if limit is not None:
        verdict = f" (at most {limit:.0f}%) " + ("pass" if share <= limit else "over")
    print(f"{label:34s} {value:9.4f} of {full:9.4f} mW = {share:6.2f}%{verdict}")
    return limit is None or share <= limit


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--part", default="build/signoff/power/harar_part",
                        help="the partition's runs, one folder per workload")
    parser.add_argument("--top", default="build/signoff/power/harar_rot", help="the top's runs")
    parser.add_argument("--copies", type=int, default=4, help="partitions in the top")
    args = parser.parse_args()

    faults = []
    try:
        part = level_figures("harar_part", args.part, False)
    except InputError as error:
        print(f"FAIL: {error}")
        print("POWER FAIL: the partition's figures are not known")
        return 1
    if part["workload"]["cells_mw"] <= 0.0:
        print("FAIL: the partition draws no standard-cell power at full load")
        return 1
    for workload in ("idle", "partial"):
        ratio_line(f"partition {workload} standard cells", part[workload]["cells_mw"], part["workload"]["cells_mw"])
        ratio_line(f"partition {workload} total", part[workload]["power_mw"], part["workload"]["power_mw"])

    try:
        top = level_figures("harar_rot", args.top, True)
    except InputError as error:
        print(f"FAIL: {error}")
        print("POWER FAIL: the top's figures are not known, so the chip's ratios are not judged")
        return 1
    for workload in WORKLOADS:
        found = len(top[workload]["partitions"])
        if found != args.copies:
            faults.append(f"the top's {workload} run lists {found} partitions, not {args.copies}")

    # Chip sums
    # The top counts each partition at the power of the partition's own run, whatever the top's
    # workload, so the partitions are taken out of the top and added back from the runs above.
    chip = {}
    for workload in WORKLOADS:
        cells = top[workload]["cells_mw"] + args.copies * part[workload]["cells_mw"]
        total = cells + top[workload]["sram_mw"] + args.copies * part[workload]["sram_mw"]
        chip[workload] = {"cells": cells, "total": total}
        print(f"chip       {workload:9s} standard cells {cells:9.4f} mW  total {total:9.4f} mW")

    if chip["workload"]["cells"] <= 0.0 or chip["workload"]["total"] <= 0.0:
        faults.append("the chip draws no power at full load")
    else:
        if not ratio_line("chip idle standard cells", chip["idle"]["cells"], chip["workload"]["cells"],
                          IDLE_LIMIT_PCT):
            faults.append(f"idle standard-cell power is over {IDLE_LIMIT_PCT:.0f}% of full load")
        ratio_line("chip partial standard cells", chip["partial"]["cells"], chip["workload"]["cells"])
        if not ratio_line("chip partial total", chip["partial"]["total"], chip["workload"]["total"],
                          PARTIAL_LIMIT_PCT):
            faults.append(f"partial-load power is over {PARTIAL_LIMIT_PCT:.0f}% of full load")

    for fault in faults:
        print(f"FAIL: {fault}")
    print("POWER FAIL" if faults else "POWER PASS")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
