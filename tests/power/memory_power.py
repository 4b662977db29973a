import argparse
import csv
import os
import re
import sys

CORNER = "typ_1p20V_25C"
FREQUENCY_MHZ = 117.5
STATE_CELL = "RM_IHPSG13_1P_256x64_c2_bm_bist"
LAG_CELL = "RM_IHPSG13_1P_512x64_c2_bm_bist"
PARTITION_MEMORIES = {f"u_part{index}.u_{name}_mem.u_macro": STATE_CELL if name == "state" else LAG_CELL
                      for index in range(4) for name in ("state", "lag")}
TOP_MEMORIES = {name: LAG_CELL for name in ["u_coef.u_macro"] + [f"u_hist{index}.u_macro" for index in range(4)]}
COUNTED = ["edges", "reads", "writes", "write_throughs", "enabled_only", "unknown",
           "bist_reads", "bist_writes", "bist_write_throughs"]

# Access kinds by the levels of MEN, WEN and REN in the clock pin's when condition
KINDS = {(True, False, True): "read", (True, True, False): "write", (True, True, True): "write_through",
         (True, False, False): "enabled_only"}


class InputError(Exception):
    pass


def balanced_block(text, start):
    depth = 0
    for position in range(text.index("{", start), len(text)):
        if text[position] == "{":
            depth += 1
        elif text[position] == "}":
            depth -= 1
            if depth == 0:
                return text[start:position + 1]
    raise InputError("a Liberty group is not closed")


def groups(text, keyword):
    for match in re.finditer(r"\b" + keyword + r"\s*\(([^)]*)\)\s*\{", text):
        yield match.group(1).strip().strip('"'), balanced_block(text, match.start())


def scalar(block, name, path):
    match = re.search(name + r"\s*\(\s*\"?scalar\"?\s*\)\s*\{\s*values\s*\(\s*\"?([-0-9.eE+]+)\"?\s*\)", block)
    if match is None:
        raise InputError(f"{path}: {name} is not a scalar value")
    return float(match.group(1))


def condition(text, prefix):
    levels = {}
    for term in text.split("&"):
        term = term.strip()
        match = re.fullmatch(r"(!?)" + prefix + r"(MEN|WEN|REN)", term)
        if match is None:
            return None
        levels[match.group(2)] = match.group(1) == ""
    if len(levels) != 3:
        return None
    return levels["MEN"], levels["WEN"], levels["REN"]


def read_liberty(folder, cell):
    path = os.path.join(folder, f"{cell}_{CORNER}.lib")
    try:
        with open(path) as handle:
            text = re.sub(r"/\*.*?\*/", "", handle.read(), flags=re.S)
    except OSError as error:
        raise InputError(f"{path} cannot be read ({error})")

    match = re.search(r"capacitive_load_unit\s*\(\s*([0-9.]+)\s*,\s*(ff|pf)\s*\)", text, re.I)
    volts = re.search(r"voltage_unit\s*:\s*\"1(m?)V\"", text)
    leakage_unit = re.search(r"leakage_power_unit\s*:\s*\"1(pW|nW|uW|mW)\"", text)
    if match is None or volts is None or leakage_unit is None:
        raise InputError(f"{path}: capacitance, voltage or leakage unit not found")
    energy_j = float(match.group(1)) * (1e-15 if match.group(2).lower() == "ff" else 1e-12)
    energy_j *= (1e-3 if volts.group(1) else 1.0) ** 2
    leakage_w = {"pW": 1e-12, "nW": 1e-9, "uW": 1e-6, "mW": 1e-3}[leakage_unit.group(1)]

    cells = [block for name, block in groups(text, "cell") if name == cell]
    if len(cells) != 1:
        raise InputError(f"{path} does not hold cell {cell}")
    leakage = re.search(r"cell_leakage_power\s*:\s*([0-9.eE+-]+)", cells[0])
    if leakage is None:
        raise InputError(f"{path}: {cell} has no cell_leakage_power")

    # Energy of one edge is the rise value plus the fall value, the same sum
    # that a toggle count at the pin would charge per clock period.
    energies = {}
    for port, prefix in (("functional", "A_"), ("bist", "A_BIST_")):
        clock = [block for name, block in groups(cells[0], "pin") if name == prefix + "CLK"]
        if len(clock) != 1:
            raise InputError(f"{path}: {cell} has no pin {prefix}CLK")
        for _, block in groups(clock[0], "internal_power"):
            when = re.search(r"when\s*:\s*\"([^\"]*)\"", block)
            levels = condition(when.group(1), prefix) if when else None
            if levels in KINDS:
                energy = scalar(block, "rise_power", path) + scalar(block, "fall_power", path)
                energies[(port, KINDS[levels])] = energy * energy_j
        for kind in ("read", "write", "write_through"):
            if (port, kind) not in energies:
                raise InputError(f"{path}: {cell} pin {prefix}CLK has no {kind} energy")
    return {"energies": energies, "leakage_w": float(leakage.group(1)) * leakage_w}


def read_counts(path, expected):
    if not os.path.isfile(path):
        raise InputError(f"{path} is missing")
    rows = {}
    try:
        with open(path, newline="") as handle:
            for row in csv.DictReader(handle, delimiter="\t"):
                entry = {name: int(row[name]) for name in COUNTED}
                entry["time_ns"] = float(row["time_ns"])
                entry["from_ns"] = float(row["from_ns"])
                entry["period_ns"] = float(row["period_ns"])
                entry["cell"] = row["cell"]
                entry["run"] = row["run"]
                if row["instance"] in rows:
                    raise InputError(f"{path} lists {row['instance']} twice")
                rows[row["instance"]] = entry
    except (OSError, KeyError, TypeError, ValueError, csv.Error) as error:
        raise InputError(f"{path} cannot be read ({error!r})")

    missing = sorted(set(expected) - set(rows))
    if missing:
        raise InputError(f"{path} has no counts for {', '.join(missing)}")
    for instance, entry in rows.items():
        if instance not in expected:
            raise InputError(f"{path} lists {instance}, which is not a memory of this level")
        if entry["cell"] != expected[instance]:
            raise InputError(f"{path}: {instance} is {entry['cell']}, not {expected[instance]}")
        if entry["unknown"]:
            raise InputError(f"{path}: {instance} has {entry['unknown']} clock edges with an unknown enable")
        if entry["time_ns"] <= 0.0 or entry["period_ns"] <= 0.0:
            raise InputError(f"{path}: {instance} has no simulated time")
    return rows


def memory_power(entry, model, frequency_mhz):
    cycles = entry["time_ns"] / entry["period_ns"]
    energy = 0.0
    for port, prefix in (("functional", ""), ("bist", "bist_")):
        for kind in ("read", "write", "write_through"):
            energy += entry[f"{prefix}{kind}s"] * model["energies"][(port, kind)]
    dynamic_mw = 1e3 * energy / cycles * frequency_mhz * 1e6
    accesses = entry["reads"] + entry["writes"] + entry["write_throughs"]
    bist = entry["bist_reads"] + entry["bist_writes"] + entry["bist_write_throughs"]
    return {"cycles": cycles, "accesses": accesses, "bist": bist, "dynamic_mw": dynamic_mw,
            "leakage_mw": 1e3 * model["leakage_w"], "total_mw": dynamic_mw + 1e3 * model["leakage_w"]}


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--part", required=True, help="the partition's counts, one RUN.tsv per workload")
    parser.add_argument("--top", required=True, help="the top's counts")
    parser.add_argument("--liberty", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"),
                                                          "platforms", "ihp-sg13g2", "lib"))
    parser.add_argument("--frequency-mhz", type=float, default=FREQUENCY_MHZ)
    parser.add_argument("runs", nargs="*", default=["workload", "partial", "idle"])
    args = parser.parse_args()

    try:
        models = {cell: read_liberty(args.liberty, cell) for cell in (STATE_CELL, LAG_CELL)}
        counts = {}
        for run in args.runs:
            counts[run] = {"harar_part": read_counts(os.path.join(args.part, f"{run}.tsv"), PARTITION_MEMORIES),
                           "harar_rot": read_counts(os.path.join(args.top, f"{run}.tsv"), TOP_MEMORIES)}
    except InputError as error:
        print(f"FAIL: {error}")
        print("MEMORY POWER FAIL")
        return 1

    for cell, model in models.items():
        energies = model["energies"]
        print(f"{cell} at {CORNER}: read {1e12 * energies[('functional', 'read')]:.4f} pJ,"
              f" write {1e12 * energies[('functional', 'write')]:.4f} pJ,"
              f" leakage {1e6 * model['leakage_w']:.4f} uW")

    print(f"{'run':9s} {'instance':28s} {'reads':>8s} {'writes':>8s} {'BIST':>7s} {'per cycle':>9s}"
          f" {'dynamic mW':>10s} {'leakage mW':>10s} {'total mW':>9s}")
    for run in args.runs:
        for level, rows in counts[run].items():
            windows = {(entry["from_ns"], entry["time_ns"]) for entry in rows.values()}
            for from_ns, time_ns in sorted(windows):
                print(f"{run:9s} {level} counted from {from_ns:.0f} ns for {time_ns:.0f} ns")
        level_mw = {}
        for level, rows in counts[run].items():
            for instance in sorted(rows):
                entry = rows[instance]
                power = memory_power(entry, models[entry["cell"]], args.frequency_mhz)
                level_mw.setdefault(level, {})[instance] = power["total_mw"]
                print(f"{run:9s} {instance:28s} {entry['reads']:8d} {entry['writes'] + entry['write_throughs']:8d}"
                      f" {power['bist']:7d} {power['accesses'] / power['cycles']:9.4f} {power['dynamic_mw']:10.4f}"
                      f" {power['leakage_mw']:10.4f} {power['total_mw']:9.4f}")

        # The partition's own power run covers u_part0, so its sum is the level's figure.
        partition = sum(value for name, value in level_mw["harar_part"].items() if name.startswith("u_part0."))
        top = sum(level_mw["harar_rot"].values())
        chip = top + sum(level_mw["harar_part"].values())
        print(f"{run:9s} harar_part memories (u_part0) {partition:9.4f} mW")
        print(f"{run:9s} harar_rot memories            {top:9.4f} mW")
        print(f"{run:9s} chip, 13 memories             {chip:9.4f} mW")

    print("MEMORY POWER PASS")
    return 0


if __name__ == "__main__":
    sys.exit(main())
