import argparse
import fnmatch
import json
import os
import re
import sys

import odb

ROUTING_LAYERS = ["Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2"]
FILL_PREFIXES = ("sg13g2_fill", "sg13g2_decap")


class Check:
    def __init__(self, block):
        self.block = block
        self.scale = block.getDbUnitsPerMicron()
        self.faults = []
        self.passed = 0

    def expect(self, condition, message):
        if condition:
            self.passed += 1
        else:
            self.faults.append(message)

    def um(self, value):
        return value / self.scale


def load_block(args):
    db = odb.dbDatabase.create()
    if args.database.endswith(".def"):
        for lef in args.lef:
            odb.read_lef(db, lef)
        odb.read_def(db.getTech(), args.database)
    else:
        odb.read_db(db, args.database)
    chip = db.getChip()
    if chip is None or chip.getBlock() is None:
        sys.exit(f"FAIL: {args.database} holds no block")
    return chip.getBlock()


def box_um(check, box):
    return [check.um(box.xMin()), check.um(box.yMin()), check.um(box.xMax()), check.um(box.yMax())]


def pin_side(check, inst):
    """The edge of a placed macro that holds its signal pins."""
    ll, lb, lr, lt = box_um(check, inst.getBBox())
    sides = {"south": 0, "north": 0, "west": 0, "east": 0}
    for iterm in inst.getITerms():
        if iterm.getSigType() in ("POWER", "GROUND"):
            continue
        found, x, y = iterm.getAvgXY()
        if not found:
            continue
        x, y = check.um(x), check.um(y)
        distances = {"south": y - lb, "north": lt - y, "west": x - ll, "east": lr - x}
        sides[min(distances, key=distances.get)] += 1
    return max(sides, key=sides.get)


def check_outline(check, plan, outline):
    die = box_um(check, check.block.getDieArea())
    core = box_um(check, check.block.getCoreArea())
    width, height = die[2] - die[0], die[3] - die[1]
    aspect = width / height
    check.expect(abs(aspect / plan["aspect"] - 1.0) <= 0.02,
                 f"outline {width:.1f} x {height:.1f} um has aspect {aspect:.3f}, not {plan['aspect']} within 2%")

    core_area = (core[2] - core[0]) * (core[3] - core[1])
    cell_area = 0.0
    macro_area = 0.0
    for inst in check.block.getInsts():
        master = inst.getMaster()
        area = check.um(master.getWidth()) * check.um(master.getHeight())
        if master.isBlock():
            macro_area += area
        elif not master.getName().startswith(FILL_PREFIXES):
            cell_area += area
    target = plan["utilization"]
    planned = (outline["cell_area_um2"] * (1.0 + outline["growth"]) + macro_area) / core_area
    check.expect(abs(planned - target) <= 0.01,
                 f"planned utilization {100 * planned:.1f}% is not {100 * target:.0f}% within 1 point")
    actual = (cell_area + macro_area) / core_area
    check.expect(actual <= target + 0.01,
                 f"utilization {100 * actual:.1f}% is over {100 * target:.0f}% by more than 1 point")
    return die, core, actual


def check_partition_memories(check, plan, die, core):
    memories = {}
    for inst in check.block.getInsts():
        name = inst.getMaster().getName()
        if name.startswith("RM_IHPSG13_1P_256x64"):
            memories["state"] = inst
        elif name.startswith("RM_IHPSG13_1P_512x64"):
            memories["lag"] = inst
    check.expect(set(memories) == {"state", "lag"}, "the state and lag memories are not both present")
    if set(memories) != {"state", "lag"}:
        return
    boxes = {role: box_um(check, inst.getBBox()) for role, inst in memories.items()}
    for role, inst in memories.items():
        check.expect(inst.getPlacementStatus() in ("FIRM", "LOCKED"), f"the {role} memory is not fixed")

    width = die[2] - die[0]
    lag, state = boxes["lag"], boxes["state"]
    check.expect(memories["lag"].getOrient() == "R0", "the lag memory is not in R0")
    check.expect(abs(lag[3] - core[3]) < 0.5, "the lag memory is not on the outer (north) core edge")
    check.expect(pin_side(check, memories["lag"]) == "south", "the lag memory's pins do not face the logic")
    if width >= plan["north_row_min_width"]:
        check.expect(memories["state"].getOrient() == "R0", "the state memory is not in R0")
        check.expect(abs(state[3] - core[3]) < 0.5, "the state memory is not on the outer (north) core edge")
        check.expect(pin_side(check, memories["state"]) == "south", "the state memory's pins do not face the logic")
        gap = max(state[0] - lag[2], lag[0] - state[2])
        check.expect(plan["memory_gap"] <= gap <= plan["memory_gap"] + 1.0,
                     f"the memories are {gap:.2f} um apart, not {plan['memory_gap']} um")
    else:
        check.expect(memories["state"].getOrient() == "MX", "the state memory on the inner edge is not in MX")
        check.expect(abs(state[1] - core[1]) < 0.5, "the state memory is not on the inner (south) core edge")
        check.expect(state[2] > core[2] - plan["port_window"] and state[0] > die[0] + plan["port_window"],
                     "the state memory is not at the end away from the ports")
        check.expect(pin_side(check, memories["state"]) == "north", "the state memory's pins do not face the logic")
        overlap = min(lag[2], state[2]) > max(lag[0], state[0]) and min(lag[3], state[3]) > max(lag[1], state[1])
        check.expect(not overlap, "the memories overlap")


def check_partition_ports(check, plan, die):
    top_index = ROUTING_LAYERS.index(plan["top_layer"])
    placed = []
    for bterm in check.block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        pins = bterm.getBPins()
        check.expect(len(pins) > 0, f"port {bterm.getName()} has no pin")
        for pin in pins:
            for box in pin.getBoxes():
                layer = box.getTechLayer().getName()
                x = check.um((box.xMin() + box.xMax()) / 2) - die[0]
                y = check.um(box.yMin()) - die[1]
                check.expect(layer in ROUTING_LAYERS and ROUTING_LAYERS.index(layer) <= top_index,
                             f"port {bterm.getName()} is on {layer}, above {plan['top_layer']}")
                check.expect(y < 0.01, f"port {bterm.getName()} is not on the inner (south) edge")
                check.expect(0.0 <= x <= plan["port_window"],
                             f"port {bterm.getName()} at x = {x:.2f} um is outside the {plan['port_window']} um window")
                placed.append((x, bterm.getName()))
    names = [name for _, name in sorted(placed)]
    if "clk_core" in names:
        middle = (len(names) - 1) / 2
        check.expect(abs(names.index("clk_core") - middle) <= 1, "clk_core is not in the middle of the port row")


def clock_root(net):
    """The port that clocks a net, traced back through gates and buffers."""
    while net is not None:
        for bterm in net.getBTerms():
            return bterm.getName()
        driver = next((iterm for iterm in net.getITerms() if iterm.isOutputSignal()), None)
        if driver is None:
            return None
        inst = driver.getInst()
        name = inst.getMaster().getName()
        if re.match(r"sg13g2_(s?lgcp|buf|inv)_", name):
            source = inst.findITerm("CLK" if "lgcp" in name else "A")
            net = source.getNet()
        else:
            return None
    return None


def shift_loads(net):
    """Scan inputs and ports that a net reaches, through repair buffers and inverters."""
    loads, ports = [], []
    pending, seen = [net], set()
    while pending:
        current = pending.pop()
        if current is None or current.getName() in seen:
            continue
        seen.add(current.getName())
        ports.extend(current.getBTerms())
        for iterm in current.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            if iterm.getMTerm().getName() == "SCD":
                loads.append(iterm)
            elif re.match(r"sg13g2_(buf|inv)_", inst.getMaster().getName()):
                pending.append(inst.findITerm("X" if "buf" in inst.getMaster().getName() else "Y").getNet())
    return loads, ports


def check_chains(check, plan):
    flops = [inst for inst in check.block.getInsts() if inst.getMaster().getName().startswith("sg13g2_sdf")]
    on_chain = set()
    complete = 0
    for chain in plan["scan_chains"]:
        source = check.block.findBTerm(chain["in"])
        sink = check.block.findBTerm(chain["out"])
        if source is None or sink is None or source.getNet() is None:
            check.faults.append(f"chain {chain['in']} has no ports")
            continue
        net = source.getNet()
        clocks = set()
        length = 0
        ends = False
        while net is not None:
            loads, ports = shift_loads(net)
            if sink in ports:
                ends = True
                break
            if len(loads) != 1 or loads[0].getInst().getName() in on_chain:
                break
            flop = loads[0].getInst()
            on_chain.add(flop.getName())
            clocks.add(clock_root(flop.findITerm("CLK").getNet()))
            length += 1
            net = flop.findITerm("Q").getNet()
        check.expect(ends and length > 0, f"chain {chain['in']} does not reach {chain['out']}")
        check.expect(clocks <= {chain["clock"]}, f"chain {chain['in']} mixes clocks {sorted(map(str, clocks))}")
        complete += ends and length > 0
    check.expect(complete == len(plan["scan_chains"]),
                 f"{complete} complete chains, the plan has {len(plan['scan_chains'])}")
    check.expect(len(on_chain) == len(flops), f"{len(flops) - len(on_chain)} scan flops are on no chain")


def inside(box, area):
    return area[0] - 0.01 <= box[0] and area[1] - 0.01 <= box[1] and box[2] <= area[2] + 0.01 and box[3] <= area[3] + 0.01


def overlap(one, other):
    return min(one[2], other[2]) > max(one[0], other[0]) and min(one[3], other[3]) > max(one[1], other[1])


def gap(one, other):
    dx = max(other[0] - one[2], one[0] - other[2], 0.0)
    dy = max(other[1] - one[3], one[1] - other[3], 0.0)
    return (dx * dx + dy * dy) ** 0.5


def check_top_outline(check, plan):
    die = box_um(check, check.block.getDieArea())
    partitions = {inst.getName(): inst for inst in check.block.getInsts() if inst.getMaster().getName() == "harar_part"}
    check.expect(sorted(partitions) == ["u_part0", "u_part1", "u_part2", "u_part3"],
                 f"the partitions are {sorted(partitions)}, not u_part0 to u_part3")
    if len(partitions) != 4:
        return die, None
    boxes = {name: box_um(check, inst.getBBox()) for name, inst in partitions.items()}
    expected = {"u_part0": ("R0", "west", "north"), "u_part2": ("MY", "east", "north"),
                "u_part1": ("MX", "west", "south"), "u_part3": ("R180", "east", "south")}
    centre_x, centre_y = (die[0] + die[2]) / 2, (die[1] + die[3]) / 2
    for name, (orientation, column, row) in expected.items():
        box = boxes[name]
        check.expect(partitions[name].getOrient() == orientation,
                     f"{name} is in {partitions[name].getOrient()}, not {orientation}")
        check.expect(((box[0] + box[2]) / 2 < centre_x) == (column == "west")
                     and ((box[1] + box[3]) / 2 > centre_y) == (row == "north"),
                     f"{name} is not in the {row}-{column} quarter")
        check.expect(partitions[name].getPlacementStatus() in ("FIRM", "LOCKED"), f"{name} is not fixed")
    for west, east in (("u_part0", "u_part2"), ("u_part1", "u_part3")):
        channel = boxes[east][0] - boxes[west][2]
        check.expect(abs(channel - plan["channel"]) <= 0.5,
                     f"the channel between {west} and {east} is {channel:.2f} um, not {plan['channel']} um")
    band = [die[0], boxes["u_part1"][3], die[2], boxes["u_part0"][1]]
    check.expect(abs(band[3] - band[1] - plan["band_height"]) <= 0.5,
                 f"the band is {band[3] - band[1]:.2f} um tall, not {plan['band_height']} um")
    return die, {"band": band, "north_channel": [boxes["u_part0"][2], boxes["u_part0"][1], boxes["u_part2"][0], die[3]],
                 "south_channel": [boxes["u_part1"][2], die[1], boxes["u_part3"][0], boxes["u_part1"][3]]}


def check_top_memories(check, plan, regions):
    memories = {}
    for inst in check.block.getInsts():
        if inst.getMaster().getName().startswith("RM_IHPSG13_1P_"):
            memories[inst.getName().split(".")[0]] = inst
    expected = {"u_hist0": "north", "u_coef": "north", "u_hist2": "north", "u_hist1": "south", "u_hist3": "south"}
    check.expect(sorted(memories) == sorted(expected), f"the top's memories are {sorted(memories)}")
    band = regions["band"]
    middle = (band[1] + band[3]) / 2
    boxes = {owner: box_um(check, inst.getBBox()) for owner, inst in memories.items()}
    for owner, row in expected.items():
        if owner not in memories:
            continue
        box = boxes[owner]
        check.expect(inside(box, band), f"{owner} is outside the band")
        check.expect(((box[1] + box[3]) / 2 > middle) == (row == "north"), f"{owner} is not in the band's {row} row")
        facing = "south" if row == "north" else "north"
        check.expect(pin_side(check, memories[owner]) == facing, f"{owner}'s pins do not face the middle row")
        check.expect(memories[owner].getPlacementStatus() in ("FIRM", "LOCKED"), f"{owner} is not fixed")
    owners = sorted(boxes)
    for index, one in enumerate(owners):
        for other in owners[index + 1:]:
            distance = gap(boxes[one], boxes[other])
            check.expect(distance >= plan["memory_spacing"],
                         f"{one} and {other} are {distance:.1f} um apart, under {plan['memory_spacing']} um")
    north = [boxes[owner] for owner, row in expected.items() if row == "north" and owner in boxes]
    south = [boxes[owner] for owner, row in expected.items() if row == "south" and owner in boxes]
    return [band[0], max(box[3] for box in south), band[2], min(box[1] for box in north)]


def check_keepout(check, plan, die, middle_row):
    size = plan["keepout"]
    layers = set(plan["keepout_layers"])
    found = {}
    for obstruction in check.block.getObstructions():
        box = obstruction.getBBox()
        layer = box.getTechLayer().getName()
        area = box_um(check, box)
        if abs(area[2] - area[0] - size) < 0.01 and abs(area[3] - area[1] - size) < 0.01:
            found.setdefault(tuple(round(value, 3) for value in area), set()).add(layer)
    squares = [area for area, on in found.items() if layers <= on]
    check.expect(len(squares) == 1, f"{len(squares)} keep-outs of {size} um with routing blockages on {sorted(layers)}")
    if len(squares) != 1:
        return
    keepout = list(squares[0])
    check.expect(inside(keepout, middle_row), "the keep-out is not in the band's middle row")
    check.expect((keepout[0] + keepout[2]) / 2 > (die[0] + die[2]) / 2, "the keep-out is not east of centre")
    blocked = any(inside(keepout, box_um(check, blockage.getBBox())) and not blockage.isSoft()
                  for blockage in check.block.getBlockages())
    check.expect(blocked, "the keep-out has no placement blockage")
    cells = [inst.getName() for inst in check.block.getInsts()
             if inst.isPlaced() and overlap(box_um(check, inst.getBBox()), keepout)]
    check.expect(not cells, f"{len(cells)} cells lie in the keep-out, such as {cells[:3]}")
    shapes = []
    for net in check.block.getNets():
        for swire in net.getSWires():
            for box in swire.getWires():
                if box.isVia():
                    via = box.getBlockVia() or box.getTechVia()
                    layer = via.getBottomLayer().getName()
                else:
                    layer = box.getTechLayer().getName()
                if layer in layers and overlap(box_um(check, box), keepout):
                    shapes.append(net.getName())
        wire = net.getWire()
        if wire is not None:
            shape = wire.getBBox()
            if isinstance(shape, tuple):
                shape = shape[1] if shape[0] else None
            if shape is not None and overlap(box_um(check, shape), keepout):
                shapes.append(net.getName())
    check.expect(not shapes, f"{len(shapes)} Metal1 to Metal5 shapes lie in the keep-out, on {sorted(set(shapes))[:3]}")


def check_top_ports(check, plan, die, regions):
    top_index = ROUTING_LAYERS.index(plan["top_layer"])
    windows = {"west": regions["band"], "east": regions["band"],
               "north": regions["north_channel"], "south": regions["south_channel"]}
    for side, patterns in plan["pin_sides"].items():
        for bterm in check.block.getBTerms():
            name = bterm.getName()
            if not any(fnmatch.fnmatchcase(name, pattern) for pattern in patterns):
                continue
            for pin in bterm.getBPins():
                for box in pin.getBoxes():
                    area = box_um(check, box)
                    layer = box.getTechLayer().getName()
                    edge = {"west": area[0] - die[0], "east": die[2] - area[2],
                            "north": die[3] - area[3], "south": area[1] - die[1]}[side]
                    window = windows[side]
                    along = (area[1], area[3], window[1], window[3]) if side in ("west", "east") \
                        else (area[0], area[2], window[0], window[2])
                    check.expect(edge < 0.01, f"port {name} is not on the {side} edge")
                    check.expect(along[2] <= along[0] and along[1] <= along[3],
                                 f"port {name} is outside the {side} window")
                    check.expect(ROUTING_LAYERS.index(layer) <= top_index, f"port {name} is on {layer}")


def check_taps(check, plan):
    die = box_um(check, check.block.getDieArea())
    for name in ("VDD", "VSS"):
        bterm = check.block.findBTerm(name)
        boxes = [box_um(check, box) for pin in bterm.getBPins() for box in pin.getBoxes()] if bterm else []
        north = [box for box in boxes if die[3] - box[3] < 0.01]
        south = [box for box in boxes if box[1] - die[1] < 0.01]
        check.expect(len(north) == plan["taps_per_edge"] and len(south) == plan["taps_per_edge"],
                     f"{name} has {len(north)} taps on the north edge and {len(south)} on the south, "
                     f"not {plan['taps_per_edge']} each")


def check_layers(check, plan):
    signal_top = ROUTING_LAYERS.index(plan["top_layer"])
    supply_top = ROUTING_LAYERS.index(plan["supply_layer"])
    for net in check.block.getNets():
        supply = net.getSigType() in ("POWER", "GROUND")
        limit = supply_top if supply else signal_top
        layers = set()
        for swire in net.getSWires():
            for box in swire.getWires():
                if box.isVia():
                    continue
                layers.add(box.getTechLayer().getName())
        wire = net.getWire()
        if wire is not None:
            decoder = odb.dbWireDecoder()
            decoder.begin(wire)
            opcode = decoder.next()
            while opcode != odb.dbWireDecoder.END_DECODE:
                layer = decoder.getLayer()
                if layer is not None:
                    layers.add(layer.getName())
                opcode = decoder.next()
        above = [layer for layer in layers if layer in ROUTING_LAYERS and ROUTING_LAYERS.index(layer) > limit]
        check.expect(not above, f"net {net.getName()} has wires on {above}")
    for name in ("VDD", "VSS"):
        bterm = check.block.findBTerm(name)
        pin_layers = {box.getTechLayer().getName() for pin in bterm.getBPins() for box in pin.getBoxes()} \
            if bterm is not None else set()
        check.expect(pin_layers == {plan["supply_layer"]},
                     f"supply {name} has pins on {sorted(pin_layers)}, not {plan['supply_layer']}")


def main():
    parser = argparse.ArgumentParser(description="Holds a placed database to its level's floorplan and scan targets.")
    parser.add_argument("database", help="placed .odb, or .def with --lef")
    parser.add_argument("--plan", required=True, help="the level's plan.json")
    parser.add_argument("--outline", required=True, help="outline.json written by the floorplan step")
    parser.add_argument("--lef", action="append", default=[], help="LEF for a DEF input, technology first")
    args = parser.parse_args()

    with open(args.plan) as handle:
        plan = json.load(handle)
    with open(args.outline) as handle:
        outline = json.load(handle)
    block = load_block(args)
    check = Check(block)

    if block.getName() == "harar_part":
        die, core, utilization = check_outline(check, plan, outline)
        check_partition_memories(check, plan, die, core)
        check_partition_ports(check, plan, die)
        summary = f"utilization {100 * utilization:.1f}%"
    else:
        die, regions = check_top_outline(check, plan)
        if regions is not None:
            middle_row = check_top_memories(check, plan, regions)
            check_keepout(check, plan, die, middle_row)
            check_top_ports(check, plan, die, regions)
        check_taps(check, plan)
        summary = "no utilization target at this level"
    check_chains(check, plan)
    check_layers(check, plan)

    print(f"{block.getName()}: outline {die[2] - die[0]:.1f} x {die[3] - die[1]:.1f} um, {summary}")
    for fault in check.faults:
        print(f"FAIL: {fault}")
    print(f"{check.passed} passed, {len(check.faults)} failed", flush=True)
    os._exit(1 if check.faults else 0)


if __name__ == "__main__":
    main()
