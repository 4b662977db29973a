#!/usr/bin/env python3
import argparse
import re
import sys
from pathlib import Path

LINE = re.compile(r'^set "::so::activity\((?P<name>[^)]+)\)" \{(?P<toggles>\S+) (?P<duty>\S+)\}$')


def enables(path):
    found = {}
    for number, line in enumerate(path.read_text().splitlines(), 1):
        if "A_MEN" not in line:
            continue
        match = LINE.match(line)
        if not match:
            raise ValueError(f"{path}:{number}: unread line: {line}")
        if match["name"].endswith(".A_MEN"):
            found[match["name"]] = (float(match["toggles"]), float(match["duty"]))
    return found


def main():
    parser = argparse.ArgumentParser(description="memory enables on the final netlist in the idle workload")
    parser.add_argument("activity", nargs="+", type=Path,
                        help="activity/activity.tcl of a sign-off power run with -D workload=idle")
    args = parser.parse_args()

    status = 0
    for path in args.activity:
        if not path.is_file():
            print(f"SRAM ENABLE FINAL FAIL: {path} is missing")
            status = 1
            continue
        try:
            memories = enables(path)
        except ValueError as error:
            print(f"SRAM ENABLE FINAL FAIL: {error}")
            status = 1
            continue
        if not memories:
            print(f"SRAM ENABLE FINAL FAIL: {path} names no memory enable")
            status = 1
            continue
        for name, (toggles, duty) in sorted(memories.items()):
            result = "pass" if toggles == 0 and duty == 0 else "FAIL"
            if result == "FAIL":
                status = 1
            print(f"  {name} toggles {toggles:.0f} high {100 * duty:.4f}% {result}")
    print("SRAM ENABLE FINAL PASS" if status == 0 else "SRAM ENABLE FINAL FAIL")
    return status


if __name__ == "__main__":
    sys.exit(main())
