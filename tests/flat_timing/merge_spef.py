#!/usr/bin/env python3
import argparse
import re
import sys

UNITS = {"PF": 1e-12, "FF": 1e-15, "NF": 1e-9, "OHM": 1.0, "KOHM": 1e3, "MOHM": 1e6}


class SpefError(Exception):
    pass


def split_node(token):
    """Splits NAME:SUFFIX at the last delimiter that is not escaped."""
    at = len(token) - 1
    while at >= 0:
        if token[at] == ":" and (at == 0 or token[at - 1] != "\\"):
            return token[:at], token[at + 1:]
        at -= 1
    return token, None


def unescape(name):
    return re.sub(r"\\(.)", r"\1", name)


def read_header(lines, path):
    """Reads the lines ahead of the first net: units, name map and ports."""
    header = {"lines": [], "names": {}, "ports": [], "c": None, "r": None}
    section = None
    for line in lines:
        words = line.split()
        if line.startswith("*D_NET"):
            return header, line
        if not words:
            continue
        if words[0] == "*C_UNIT":
            header["c"] = float(words[1]) * UNITS[words[2].upper()]
        elif words[0] == "*R_UNIT":
            header["r"] = float(words[1]) * UNITS[words[2].upper()]
        if words[0] in ("*NAME_MAP", "*PORTS", "*POWER_NETS", "*GROUND_NETS"):
            section = words[0]
            continue
        if words[0].startswith("*") and section and not re.match(r"^\*\d+$", words[0]):
            section = None
        if section == "*NAME_MAP":
            header["names"][words[0]] = words[1]
        elif section == "*PORTS":
            header["ports"].append(line)
        elif section is None:
            header["lines"].append(line)
    if header["c"] is None or header["r"] is None:
        raise SpefError(f"{path}: no *C_UNIT or *R_UNIT")
    return header, None


def read_nets(lines, first):
    """Yields each net as a dict of its name, total and sections, in file order."""
    line = first
    while line is not None:
        if not line.startswith("*D_NET"):
            line = next(lines, None)
            continue
        words = line.split()
        net = {"name": words[1], "total": float(words[2]), "*CONN": [], "*CAP": [], "*RES": []}
        section = None
        for line in lines:
            words = line.split()
            if not words:
                continue
            if words[0] == "*END":
                break
            if words[0] in ("*CONN", "*CAP", "*RES", "*INDUC"):
                section = words[0]
                continue
            if section in net:
                net[section].append(words)
        yield net
        line = next(lines, None)


def lines_of(path):
    with open(path) as handle:
        for line in handle:
            yield line.rstrip("\n")


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--top", required=True, help="top SPEF")
    parser.add_argument("--partition", required=True, help="partition SPEF")
    parser.add_argument("--instances", required=True, help="partition instances, comma separated")
    parser.add_argument("--out", required=True, help="flat SPEF to write")
    parser.add_argument("--boundary", required=True, help="list of far-side loads of boundary nets")
    args = parser.parse_args()
    instances = args.instances.split(",")

    # PARTITION
    part_lines = lines_of(args.partition)
    part, first = read_header(part_lines, args.partition)
    part_nets = list(read_nets(part_lines, first))
    part_names = part["names"]

    def part_name(token):
        return part_names.get(token, token)

    # A port net joins the top net on its pin. Its port node becomes a junction.
    port_of_net = {}
    net_of_port = {}
    for net in part_nets:
        ports = [unescape(conn[1]) for conn in net["*CONN"] if conn[0] == "*P"]
        if len(ports) > 1:
            raise SpefError(f"{args.partition}: net {part_name(net['name'])} joins ports {ports}")
        if ports:
            port_of_net[net["name"]] = ports[0]
            net_of_port[ports[0]] = net

    # TOP, FIRST PASS
    # Each partition pin on a top net names the flat net that its port net joins.
    top_lines = lines_of(args.top)
    top, first = read_header(top_lines, args.top)
    top_names = top["names"]
    joins = {}
    for net in read_nets(top_lines, first):
        for conn in net["*CONN"]:
            if conn[0] != "*I":
                continue
            inst, pin = split_node(conn[1])
            inst = top_names.get(inst, inst)
            if inst in instances:
                joins[(inst, unescape(pin))] = net["name"]

    c_scale = part["c"] / top["c"]
    r_scale = part["r"] / top["r"]
    top_last = max([int(key[1:]) for key in top_names] + [0])
    part_last = max([int(key[1:]) for key in part_names] + [0])
    base = {inst: top_last + 1 + number * (part_last + 1) for number, inst in enumerate(instances)}
    node_base = {inst: 10_000_000 * (number + 1) for number, inst in enumerate(instances)}

    flat_names = dict(top_names)
    for inst in instances:
        for key, name in part_names.items():
            flat_names[f"*{base[inst] + int(key[1:])}"] = f"{inst}/{name}"

    def flat_object(inst, token):
        if token.startswith("*") and token in part_names:
            return f"*{base[inst] + int(token[1:])}"
        return f"{inst}/{token}"

    def junction(inst, port):
        flat = joins.get((inst, port))
        if flat is None:
            return f"{flat_object(inst, net_of_port[port]['name'])}:{node_base[inst]}"
        return f"{flat}:{node_base[inst]}"

    def part_node(inst, token):
        obj, suffix = split_node(token)
        if suffix is None:
            port = port_of_net.get(obj, unescape(obj))
            if port not in net_of_port:
                raise SpefError(f"{args.partition}: node {token} is neither a pin nor a port")
            return junction(inst, port)
        if obj in port_of_net and suffix.isdigit():
            flat = joins.get((inst, port_of_net[obj]))
            if flat is not None:
                return f"{flat}:{node_base[inst] + int(suffix)}"
        return f"{flat_object(inst, obj)}:{suffix}"

    def top_node(token):
        obj, suffix = split_node(token)
        inst = top_names.get(obj, obj)
        if suffix is not None and inst in instances:
            flat = joins.get((inst, unescape(suffix)))
            if flat is None:
                raise SpefError(f"{args.top}: pin {inst}:{suffix} on no net")
            return f"{flat}:{node_base[inst]}"
        return token

    def full_name(token, names):
        obj, suffix = split_node(token)
        if obj.startswith("*"):
            obj = names.get(obj, obj)
        name = unescape(obj)
        return name if suffix is None else f"{name}/{unescape(suffix)}"

    def write_net(handle, name, total, conns, caps, resistors):
        handle.write(f"*D_NET {name} {total:.6g}\n*CONN\n")
        for conn in conns:
            handle.write(" ".join(conn) + "\n")
        handle.write("*CAP\n")
        for number, cap in enumerate(caps, 1):
            handle.write(f"{number} {' '.join(cap[:-1])} {cap[-1]:.6g}\n")
        handle.write("*RES\n")
        for number, resistor in enumerate(resistors, 1):
            handle.write(f"{number} {resistor[0]} {resistor[1]} {resistor[2]:.6g}\n")
        handle.write("*END\n\n")

    def part_sections(inst, net):
        conns = []
        for conn in net["*CONN"]:
            if conn[0] == "*P":
                continue
            conns.append([conn[0], part_node(inst, conn[1])] + conn[2:])
        caps = [[part_node(inst, node) for node in cap[1:-1]] + [float(cap[-1]) * c_scale] for cap in net["*CAP"]]
        resistors = [[part_node(inst, res[1]), part_node(inst, res[2]), float(res[3]) * r_scale] for res in net["*RES"]]
        return conns, caps, resistors

    # TOP, SECOND PASS
    joined = set()
    boundary = []
    with open(args.out, "w") as handle:
        for line in top["lines"]:
            handle.write(line + "\n")
        handle.write("\n*NAME_MAP\n")
        for key, name in top_names.items():
            handle.write(f"{key} {name}\n")
        for inst in instances:
            for key, name in part_names.items():
                if key in port_of_net and (inst, port_of_net[key]) in joins:
                    continue
                handle.write(f"*{base[inst] + int(key[1:])} {inst}/{name}\n")
        handle.write("\n*PORTS\n")
        for line in top["ports"]:
            handle.write(line + "\n")
        handle.write("\n")

        top_lines = lines_of(args.top)
        _, first = read_header(top_lines, args.top)
        for net in read_nets(top_lines, first):
            conns = []
            pieces = []
            for conn in net["*CONN"]:
                obj, suffix = split_node(conn[1])
                inst = top_names.get(obj, obj)
                if conn[0] == "*I" and inst in instances:
                    pieces.append((inst, suffix))
                    continue
                conns.append(conn)
            caps = [[top_node(node) for node in cap[1:-1]] + [float(cap[-1])] for cap in net["*CAP"]]
            resistors = [[top_node(res[1]), top_node(res[2]), float(res[3])] for res in net["*RES"]]
            total = net["total"]
            members = [(full_name(conn[1], top_names), conn[0], conn[2], "top") for conn in conns]
            for inst, port in pieces:
                port = unescape(port)
                if port not in net_of_port:
                    raise SpefError(f"{args.partition}: no net on port {port}")
                piece = part_sections(inst, net_of_port[port])
                conns += piece[0]
                caps += piece[1]
                resistors += piece[2]
                total += net_of_port[port]["total"] * c_scale
                members += [(full_name(conn[1], flat_names), conn[0], conn[2], inst) for conn in piece[0]]
                joined.add((inst, port))
            write_net(handle, net["name"], total, conns, caps, resistors)
            if pieces:
                flat = full_name(net["name"], top_names)
                drivers = [member for member in members
                           if (member[1] == "*I" and member[2] == "O") or (member[1] == "*P" and member[2] == "I")]
                for driver in drivers:
                    for load in members:
                        if load[3] != driver[3] and load not in drivers:
                            boundary.append((flat, driver[0], load[0]))

        # Port nets that no top net joins stay the partition's own.
        for inst in instances:
            for net in part_nets:
                if net["name"] in port_of_net and (inst, port_of_net[net["name"]]) in joins:
                    continue
                conns, caps, resistors = part_sections(inst, net)
                write_net(handle, flat_object(inst, net["name"]), net["total"] * c_scale, conns, caps, resistors)

    with open(args.boundary, "w") as handle:
        for flat, driver, load in boundary:
            handle.write(f"{flat}\t{driver}\t{load}\n")

    unjoined = sorted(f"{inst}/{port}" for inst in instances for port in net_of_port if (inst, port) not in joined)
    print(f"joined {len(joined)} partition ports into top nets, {len(boundary)} far-side loads")
    for name in unjoined[:10]:
        print(f"partition port on no top net: {name}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (SpefError, OSError, ValueError, KeyError) as error:
        print(f"merge_spef: {error}", file=sys.stderr)
        sys.exit(1)
