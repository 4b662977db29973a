import argparse
import os
import re
import sys

import odb

FLOP = re.compile(r"sg13g2_s?df")
BUFFER = re.compile(r"sg13g2_(buf|dlygate)")
GATE = re.compile(r"sg13g2_(slgcp_1|lgcp_\d+)$")
LIMIT_PCT = 90.0


def load_block(path):
    if not os.path.isfile(path):
        return None, f"{path} is missing"
    db = odb.dbDatabase.create()
    try:
        odb.read_db(db, path)
    except Exception as error:
        return None, f"{path} cannot be read ({error})"
    chip = db.getChip()
    if chip is None or chip.getBlock() is None:
        return None, f"{path} holds no block"
    return chip.getBlock(), None


def clock_source(iterm):
    """The first cell output above a clock pin that is not a buffer."""
    net = iterm.getNet()
    for _ in range(64):
        if net is None:
            return "unconnected"
        drivers = [term for term in net.getITerms() if term.isOutputSignal()]
        if not drivers:
            ports = [port.getName() for port in net.getBTerms()]
            return f"port {ports[0]}" if ports else "undriven"
        driver = drivers[0]
        master = driver.getInst().getMaster().getName()
        if not BUFFER.match(master):
            return f"{master}/{driver.getMTerm().getName()}"
        net = driver.getInst().findITerm("A").getNet()
    return "buffer loop"


def count_level(name, path, copies):
    block, error = load_block(path)
    if block is None:
        print(f"FAIL: {name}: {error}")
        return None
    sources = {}
    flops = 0
    gated = 0
    for inst in block.getInsts():
        master = inst.getMaster().getName()
        if not FLOP.match(master):
            continue
        flops += 1
        clock = inst.findITerm("CLK")
        source = clock_source(clock) if clock is not None else "no CLK pin"
        sources[source] = sources.get(source, 0) + 1
        if GATE.match(source.split("/")[0]) and source.endswith("/GCLK"):
            gated += 1
    if flops == 0:
        print(f"FAIL: {name}: {path} holds no flop")
        return None
    print(f"level {name} flops {flops} gated {gated} ({100.0 * gated / flops:.2f}%) copies {copies}")
    for source, count in sorted(sources.items(), key=lambda item: -item[1]):
        print(f"  clock from {source}: {count}")
    return flops * copies, gated * copies


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--part", default="build/harar_part/results/6_final.odb")
    parser.add_argument("--top", default="build/harar_rot/results/6_final.odb")
    parser.add_argument("--copies", type=int, default=4, help="partitions in the top")
    args = parser.parse_args()

    levels = [count_level("harar_part", args.part, args.copies), count_level("harar_rot", args.top, 1)]
    if None in levels:
        print("GATING FAIL: a level could not be counted, so the chip figure is not known")
        return 1

    flops = sum(level[0] for level in levels)
    gated = sum(level[1] for level in levels)
    share = 100.0 * gated / flops
    print(f"chip flops {flops} gated {gated} ({share:.2f}%) limit {LIMIT_PCT:.0f}%")
    if share < LIMIT_PCT:
        print(f"GATING FAIL: {share:.2f}% of flops behind clock gates, below {LIMIT_PCT:.0f}%")
        return 1
    print("GATING PASS")
    return 0


if __name__ == "__main__":
    status = main()
    sys.stdout.flush()
    os._exit(status)
