import argparse
import csv
import re
import sys

import odb


def pin_areas(bterm):
    """Gate area and diffusion area on the pin's net inside the level, in um2."""
    gate = 0.0
    diffusion = 0.0
    gates = 0
    diffusions = 0
    for iterm in bterm.getNet().getITerms():
        mterm = iterm.getMTerm()
        if mterm.getIoType() == "INPUT" and mterm.hasDefaultAntennaModel():
            areas = [area for area, _ in mterm.getDefaultAntennaModel().getGateArea()]
            if areas:
                gate += sum(areas)
                gates += 1
        areas = [area for area, _ in mterm.getDiffArea()]
        if areas:
            diffusion += sum(areas)
            diffusions += 1
    return gate, diffusion, gates, diffusions


def pin_layer(bterm):
    for bpin in bterm.getBPins():
        for box in bpin.getBoxes():
            return box.getTechLayer().getName()
    sys.exit(f"FAIL: {bterm.getName()} has no pin shape")


def annotate(lines, pins):
    """Insert the antenna statements after each signal pin's USE line."""
    written = set()
    output = []
    current = None
    for line in lines:
        output.append(line)
        match = re.match(r"\s*PIN (\S+)\s*$", line)
        if match:
            current = match.group(1)
            continue
        if re.match(r"\s*END (\S+)\s*$", line) and current is not None and line.split()[1] == current:
            current = None
            continue
        if "ANTENNA" in line:
            sys.exit(f"FAIL: the abstract already has antenna data ({line.strip()})")
        if current in pins and re.match(r"\s*USE SIGNAL ;", line):
            indent = line[: len(line) - len(line.lstrip())]
            entry = pins[current]
            if entry["gate"] > 0:
                output.append(f"{indent}ANTENNAGATEAREA {entry['gate']:.4f} LAYER {entry['layer']} ;\n")
            if entry["diffusion"] > 0:
                output.append(f"{indent}ANTENNADIFFAREA {entry['diffusion']:.4f} LAYER {entry['layer']} ;\n")
            written.add(current)
    return output, written


def read_back(tech_lef, lef, design, pins):
    """Reads the written abstract into a fresh database and compares every pin."""
    db = odb.dbDatabase.create()
    odb.read_lef(db, tech_lef)
    odb.read_lef(db, lef)
    master = db.findMaster(design)
    if master is None:
        sys.exit(f"FAIL: {lef} holds no macro {design}")
    faults = 0
    for name, entry in pins.items():
        mterm = master.findMTerm(name)
        if mterm is None:
            print(f"FAIL: {name} is not in the written abstract")
            faults += 1
            continue
        gate = 0.0
        if mterm.hasDefaultAntennaModel():
            gate = sum(area for area, _ in mterm.getDefaultAntennaModel().getGateArea())
        diffusion = sum(area for area, _ in mterm.getDiffArea())
        if abs(gate - round(entry["gate"], 4)) > 1e-4 or abs(diffusion - round(entry["diffusion"], 4)) > 1e-4:
            print(f"FAIL: {name} reads back gate {gate:.4f} and diffusion {diffusion:.4f} um2, "
                  f"written {entry['gate']:.4f} and {entry['diffusion']:.4f}")
            faults += 1
    return faults


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--odb", required=True)
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--table", required=True)
    parser.add_argument("abstract")
    parser.add_argument("output")
    args = parser.parse_args()

    db = odb.dbDatabase.create()
    odb.read_db(db, args.odb)
    block = db.getChip().getBlock()
    design = block.getName()

    # AREAS PER PIN
    pins = {}
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND") or bterm.getNet() is None:
            continue
        gate, diffusion, gates, diffusions = pin_areas(bterm)
        pins[bterm.getName()] = {
            "direction": bterm.getIoType(),
            "layer": pin_layer(bterm),
            "gate": gate,
            "diffusion": diffusion,
            "gates": gates,
            "diffusions": diffusions,
        }

    # ABSTRACT
    with open(args.abstract) as source:
        lines = source.readlines()
    output, written = annotate(lines, pins)
    missing = sorted(set(pins) - written)
    if missing:
        sys.exit(f"FAIL: {len(missing)} pins without a signal PIN entry in {args.abstract}: {' '.join(missing[:10])}")
    with open(args.output, "w") as target:
        target.writelines(output)

    with open(args.table, "w", newline="") as target:
        table = csv.writer(target)
        table.writerow(["pin", "direction", "layer", "gate_um2", "diffusion_um2", "gates", "diffusions"])
        for name in sorted(pins):
            entry = pins[name]
            table.writerow([name, entry["direction"], entry["layer"], f"{entry['gate']:.4f}",
                            f"{entry['diffusion']:.4f}", entry["gates"], entry["diffusions"]])

    # CHECK
    faults = read_back(args.tech_lef, args.output, design, pins)
    if faults:
        sys.exit(f"FAIL: {faults} pins differ in the written abstract")

    for direction in ("INPUT", "OUTPUT"):
        entries = [entry for entry in pins.values() if entry["direction"] == direction]
        if not entries:
            continue
        gates = [entry["gate"] for entry in entries]
        diffusions = [entry["diffusion"] for entry in entries]
        bare = sum(1 for entry in entries if entry["diffusion"] == 0)
        print(f"{design} {direction.lower()}s: {len(entries)}, gate area {min(gates):.4f} to {max(gates):.4f} um2, "
              f"diffusion {min(diffusions):.4f} to {max(diffusions):.4f} um2, {bare} without diffusion")
    print(f"PASS {design}: antenna data on {len(pins)} pins read back from {args.output}")


main()
