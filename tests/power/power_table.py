import argparse
import csv
import os
import re
import sys

import memory_power

WORKLOADS = ["idle", "partial", "workload"]
COLUMNS = ["clock tree", "clock gates", "registers", "logic", "leakage", "standard cells", "memories"]
CLOCK_NAME = re.compile(r"^(clkbuf|delaybuf|delaycell|clkload|clock_|memory_clock|eco_port_clock)")


class InputError(Exception):
    pass


def split_instances(path):
    if not os.path.isfile(path):
        raise InputError(f"{path} is missing")
    sums = dict.fromkeys(COLUMNS, 0.0)
    rows = 0
    with open(path) as handle:
        reader = csv.reader(handle, delimiter="\t")
        header = next(reader, None)
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            raise InputError(f"{path} has an unknown header {header}")
        for line, row in enumerate(reader, start=2):
            try:
                name, cell = row[0], row[1]
                internal, switching, leakage = (float(value) for value in row[2:5])
            except (IndexError, ValueError):
                raise InputError(f"{path} line {line} cannot be read")
            rows += 1
            if cell == "harar_part":
                continue
            if cell.startswith("RM_IHPSG13_"):
                sums["memories"] += internal + switching + leakage
                continue
            dynamic = internal + switching
            if "lgcp" in cell:
                kind = "clock gates"
            elif CLOCK_NAME.match(name):
                kind = "clock tree"
            elif re.match(r"sg13g2_s?df|sg13g2_dl", cell):
                kind = "registers"
            else:
                kind = "logic"
            sums[kind] += dynamic
            sums["leakage"] += leakage
    if rows == 0:
        raise InputError(f"{path} has no instance")
    sums["standard cells"] = sum(sums[kind] for kind in COLUMNS[:5])
    return {kind: 1e3 * value for kind, value in sums.items()}


def table(title, rows):
    width = max(len(name) for name in rows) + 2
    lines = [title, "~" * len(title), ""]
    rule = "=" * width + "  " + "  ".join("=" * 14 for _ in COLUMNS)
    lines.append(rule)
    lines.append("mW".ljust(width) + "  " + "  ".join(column.ljust(14) for column in COLUMNS))
    lines.append(rule)
    for name, sums in rows.items():
        lines.append(name.ljust(width) + "  " + "  ".join(f"{sums[column]:.3f}".ljust(14) for column in COLUMNS))
    lines.append(rule)
    return "\n".join(lines)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--part", required=True, help="the partition's power runs, one folder per workload")
    parser.add_argument("--top", required=True, help="the top's power runs")
    parser.add_argument("--memory-counts", help="make memory-power's counts, with harar_part/ and harar_rot/")
    parser.add_argument("--liberty", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                          "platforms", "ihp-sg13g2", "lib"))
    args = parser.parse_args()

    try:
        levels = {"harar_part": {}, "harar_rot": {}}
        for workload in WORKLOADS:
            levels["harar_part"][workload] = split_instances(os.path.join(args.part, workload, "power", "instances.tsv"))
            levels["harar_rot"][workload] = split_instances(os.path.join(args.top, workload, "power", "instances.tsv"))
        counted = {}
        if args.memory_counts:
            models = {cell: memory_power.read_liberty(args.liberty, cell)
                      for cell in (memory_power.STATE_CELL, memory_power.LAG_CELL)}
            for workload in WORKLOADS:
                for level, memories in (("harar_part", memory_power.PARTITION_MEMORIES),
                                        ("harar_rot", memory_power.TOP_MEMORIES)):
                    entries = memory_power.read_counts(os.path.join(args.memory_counts, level, f"{workload}.tsv"), memories)
                    if level == "harar_part":
                        entries = {name: entry for name, entry in entries.items() if name.startswith("u_part0.")}
                    counted[(level, workload)] = sum(memory_power.memory_power(entry, models[entry["cell"]], memory_power.FREQUENCY_MHZ)["total_mw"]
                                                     for entry in entries.values())
    except (InputError, memory_power.InputError) as error:
        print(f"FAIL: {error}")
        print("POWER TABLE FAIL")
        return 1

    # The chip is the top's own cells and memories plus four partitions.
    chip = {}
    for workload in WORKLOADS:
        top = levels["harar_rot"][workload]
        part = levels["harar_part"][workload]
        chip[workload] = {column: top[column] + 4 * part[column] for column in COLUMNS}
    for name, rows in (("Partition (harar_part, u_part0)", levels["harar_part"]),
                       ("Top (harar_rot, own cells and memories)", levels["harar_rot"]), ("Chip", chip)):
        print(table(name, rows))
        print()
    if counted:
        print("Memories from counted accesses (make memory-power), mW:")
        for workload in WORKLOADS:
            part = counted[("harar_part", workload)]
            top = counted[("harar_rot", workload)]
            print(f"  {workload:9s} partition {part:.3f}  top {top:.3f}  chip {top + 4 * part:.3f}")
        print()
    full = chip["workload"]["standard cells"]
    print(f"chip idle standard cells / full load: {100 * chip['idle']['standard cells'] / full:.2f}%")
    print("POWER TABLE PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
