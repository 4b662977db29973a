#!/usr/bin/env python3
import argparse
import csv
import os
import subprocess
import sys
import time
from pathlib import Path

ROOT = Path(__file__).resolve().parents[2]
HERE = ROOT / "tests" / "flat_timing"
BUILD = Path(os.environ.get("BUILD_DIR", ROOT / "build"))
PLATFORM = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow")) / "platforms" / "ihp-sg13g2"
MEMORIES = ["RM_IHPSG13_1P_256x64_c2_bm_bist", "RM_IHPSG13_1P_512x64_c2_bm_bist"]

# The kit has no fast memory view at -40 C, so the -55 C one stands in for it.
CORNERS = {
    "slow": {"cells": "slow_1p08V_125C", "memories": "slow_1p08V_125C"},
    "fast": {"cells": "fast_1p32V_m40C", "memories": "fast_1p32V_m55C"},
}
MODES = ["func", "shift", "mbist"]
CHECKS = {"timing": "FLAT TIMING", "skew": "CLOCK SKEW"}


def arguments():
    parser = argparse.ArgumentParser(description="Flat timing and clock skew of the top with its partitions.")
    parser.add_argument("--part", type=Path, default=BUILD / "harar_part" / "results",
                        help="partition results folder (6_final.odb, 6_final.spef)")
    parser.add_argument("--top", type=Path, default=BUILD / "harar_rot" / "results",
                        help="top results folder (6_final.odb, 6_final.spef)")
    parser.add_argument("--part-parasitics", type=Path, default=BUILD / "signoff" / "harar_part" / "parasitics",
                        help="folder with the sign-off extraction CORNER.spef of the partition")
    parser.add_argument("--top-parasitics", type=Path, default=BUILD / "signoff" / "harar_rot" / "parasitics",
                        help="folder with the sign-off extraction CORNER.spef of the top")
    parser.add_argument("--top-stage", metavar="STAGE",
                        help="time the top from STAGE.odb (3_place, 4_cts) with parasitics estimated from its placement")
    parser.add_argument("--top-netlist", type=Path, help="top netlist to read instead of one written from the database")
    parser.add_argument("--part-spef", type=Path, help="partition SPEF to read at every corner instead")
    parser.add_argument("--sdc", type=Path, help="constraints to read in every mode instead of the mode's own")
    parser.add_argument("--instances", default="u_part0,u_part1,u_part2,u_part3")
    parser.add_argument("--modes", default=",".join(MODES))
    parser.add_argument("--corners", default=",".join(CORNERS))
    parser.add_argument("--checks", default="timing,skew")
    parser.add_argument("--threads", type=int, default=2)
    parser.add_argument("--timeout", type=int, default=1800, help="seconds for each session")
    parser.add_argument("--out", type=Path, default=BUILD / "checks" / "flat_timing")
    return parser.parse_args()


def run(command, log, environment, timeout):
    """Runs one tool; returns its exit code (None on a time-out), seconds and peak memory in MB."""
    start = time.time()
    with open(log, "w") as handle:
        process = subprocess.Popen(command, stdout=handle, stderr=subprocess.STDOUT, env=environment, cwd=ROOT)
        while True:
            pid, status, usage = os.wait4(process.pid, os.WNOHANG)
            if pid:
                return os.waitstatus_to_exitcode(status), time.time() - start, usage.ru_maxrss // 1024
            if time.time() - start > timeout:
                process.kill()
                os.wait4(process.pid, 0)
                return None, time.time() - start, 0
            time.sleep(0.5)


def table(rows, header):
    widths = [max(len(str(row[column])) for row in rows + [header]) for column in range(len(header))]
    lines = ["  ".join(str(value).ljust(width) for value, width in zip(header, widths))]
    lines.append("  ".join("-" * width for width in widths))
    lines += ["  ".join(str(value).ljust(width) for value, width in zip(row, widths)) for row in rows]
    return lines


def main():
    args = arguments()
    instances = args.instances.split(",")
    modes = args.modes.split(",")
    corners = args.corners.split(",")
    checks = args.checks.split(",")
    out = args.out.resolve()
    out.mkdir(parents=True, exist_ok=True)
    problems = []
    inputs = []
    report = []

    def say(line=""):
        print(line, flush=True)
        report.append(line)

    def need(path, what):
        if not path.is_file():
            problems.append(f"no {what} {path}")
            return False
        return True

    # INPUTS
    part_odb = args.part / "6_final.odb"
    top_odb = args.top / f"{args.top_stage or '6_final'}.odb"
    need(part_odb, "partition database")
    if not args.top_netlist or args.top_stage:
        need(top_odb, "top database")
    if args.top_netlist:
        need(args.top_netlist, "top netlist")
    lefs = [PLATFORM / "lef" / "sg13g2_tech.lef", PLATFORM / "lef" / "sg13g2_stdcell.lef"]
    lefs += [PLATFORM / "lef" / f"{memory}.lef" for memory in MEMORIES]
    for lef in lefs:
        need(lef, "LEF")
    libs = {}
    for corner in corners:
        views = CORNERS[corner]
        libs[corner] = [PLATFORM / "lib" / f"sg13g2_stdcell_{views['cells']}.lib"]
        libs[corner] += [BUILD / "memory_views" / f"{memory}_{views['memories']}.lib" for memory in MEMORIES]
        for lib in libs[corner]:
            need(lib, "Liberty")
    sdc = {mode: (args.sdc.resolve() if args.sdc else ROOT / "constraints" / f"harar_rot.{mode}.sdc") for mode in modes}
    for mode in modes:
        need(sdc[mode], "constraints")

    # Sign-off's extraction of each corner comes first, the flow's own after it.
    def parasitics(folder, results, corner, level):
        signoff = folder / f"{CORNERS[corner]['cells']}.spef"
        if signoff.is_file():
            return signoff, f"{level} {corner}: sign-off extraction {signoff}"
        flow = results / "6_final.spef"
        if need(flow, f"{level} parasitics"):
            return flow, f"{level} {corner}: flow extraction {flow} (nominal RC, the same at every corner)"
        return None, None

    spefs = {}
    for corner in corners:
        if args.part_spef:
            need(args.part_spef, "partition SPEF")
            part_spef, line = args.part_spef, f"partition {corner}: {args.part_spef}"
        else:
            part_spef, line = parasitics(args.part_parasitics, args.part, corner, "partition")
        inputs.append(line)
        if args.top_stage:
            top_spef = out / "netlists" / "harar_rot.estimate.spef"
            inputs.append(f"top {corner}: ESTIMATE from the placement of {top_odb} (platform layer RC, every corner)")
        else:
            top_spef, line = parasitics(args.top_parasitics, args.top, corner, "top")
            inputs.append(line)
        spefs[corner] = (part_spef, top_spef)
    with open(out / "inputs.tsv", "w") as handle:
        for corner, (part_spef, top_spef) in spefs.items():
            handle.write(f"partition_spef_{corner}\t{part_spef}\ntop_spef_{corner}\t{top_spef}\n")

    if problems:
        for problem in problems:
            print(f"FAIL: {problem}")
        for check in checks:
            print(f"{CHECKS[check]} FAIL")
        return 1

    # NETLISTS
    netlists = out / "netlists"
    netlists.mkdir(exist_ok=True)
    environment = dict(os.environ)
    part_netlist = netlists / "harar_part.v"
    top_netlist = args.top_netlist.resolve() if args.top_netlist else netlists / "harar_rot.v"
    jobs = [(part_odb, part_netlist, None)]
    if not args.top_netlist or args.top_stage:
        estimate = netlists / "harar_rot.estimate.spef" if args.top_stage else None
        jobs.append((top_odb, netlists / "harar_rot.v", estimate))
    for odb, netlist, estimate in jobs:
        job = dict(environment, FLAT_ODB=str(odb.resolve()), FLAT_NETLIST=str(netlist))
        if estimate:
            job["FLAT_ESTIMATE"] = str(estimate)
            job["FLAT_LIBS"] = " ".join(str(lib) for lib in libs[corners[0]])
        log = netlists / f"{netlist.stem}.log"
        code, _, _ = run(["openroad", "-no_init", "-no_splash", "-threads", str(args.threads), "-exit",
                          str(HERE / "write_netlist.tcl")], log, job, args.timeout)
        if code != 0 or not netlist.is_file() or (estimate and not estimate.is_file()):
            problems.append(f"no netlist from {odb}, see {log}")
    inputs.insert(0, f"partition netlist: {part_netlist} (written from {part_odb})")
    inputs.insert(1, f"top netlist: {top_netlist}" + ("" if args.top_netlist else f" (written from {top_odb})"))
    for mode in modes:
        inputs.append(f"constraints {mode}: {sdc[mode]}")

    # FLAT PARASITICS
    flat = {}
    for corner in corners:
        part_spef, top_spef = spefs[corner]
        folder = out / corner
        folder.mkdir(exist_ok=True)
        flat[corner] = (folder / "flat.spef", folder / "boundary.tsv")
        log = folder / "merge.log"
        code, _, _ = run([sys.executable, str(HERE / "merge_spef.py"), "--top", str(top_spef),
                          "--partition", str(part_spef), "--instances", args.instances,
                          "--out", str(flat[corner][0]), "--boundary", str(flat[corner][1])],
                         log, environment, args.timeout)
        if code != 0:
            problems.append(f"parasitics of {corner} not joined, see {log}")

    say("Flat timing of harar_rot with " + ", ".join(instances))
    say()
    for line in inputs:
        say(f"  {line}")
    say()
    if problems:
        for problem in problems:
            say(f"FAIL: {problem}")
        for check in checks:
            say(f"{CHECKS[check]} FAIL")
        (out / "report.txt").write_text("\n".join(report) + "\n")
        return 1

    # SESSIONS
    failures = {check: [] for check in checks}
    sessions = []
    for mode in modes:
        for corner in corners:
            folder = out / corner / mode
            folder.mkdir(parents=True, exist_ok=True)
            for stale in folder.glob("*"):
                stale.unlink()
            job = dict(environment,
                       FLAT_LEFS=" ".join(str(lef) for lef in lefs),
                       FLAT_LIBS=" ".join(str(lib) for lib in libs[corner]),
                       FLAT_TOP_NETLIST=str(top_netlist), FLAT_PART_NETLIST=str(part_netlist),
                       FLAT_TOP="harar_rot", FLAT_PART="harar_part", FLAT_INSTANCES=" ".join(instances),
                       FLAT_SPEF=str(flat[corner][0]), FLAT_BOUNDARY=str(flat[corner][1]),
                       FLAT_SDC=str(sdc[mode]),
                       FLAT_MODE=mode, FLAT_CORNER=corner, FLAT_OUT=str(folder), FLAT_CHECKS=" ".join(checks))
            log = folder / "session.log"
            code, seconds, memory = run(["openroad", "-no_init", "-no_splash", "-threads", str(args.threads),
                                         "-exit", str(HERE / "session.tcl")], log, job, args.timeout)
            sessions.append((mode, corner, "time-out" if code is None else code, f"{seconds:.0f}", memory))
            for check in checks:
                verdict = folder / f"{check}.verdict"
                lines = verdict.read_text().splitlines() if verdict.is_file() else []
                if not lines or not lines[-1].endswith("PASS"):
                    reasons = [line for line in lines if line.startswith("FAIL:")]
                    if not lines:
                        reasons = [f"FAIL: the session ended without a verdict (exit {code}), see {log}"]
                    failures[check] += [f"{mode} {corner} {line}" for line in reasons]

    # SLACK
    say("Slack (ns): worst slack and total negative slack over each class of paths")
    say()
    rows = []
    for mode in modes:
        for corner in corners:
            path = out / corner / mode / "slack.tsv"
            if path.is_file():
                for row in csv.DictReader(open(path), delimiter="\t"):
                    rows.append([mode, corner, row["check"], row["paths"], row["wns_ns"], row["tns_ns"],
                                 f"{row['violating']}/{row['endpoints']}"])
    if rows:
        for line in table(rows, ["mode", "corner", "check", "paths", "WNS", "TNS", "violating"]):
            say(f"  {line}")
        say()

    # SKEW
    rows = []
    for mode in modes:
        for corner in corners:
            path = out / corner / mode / "skew.tsv"
            if path.is_file():
                for row in csv.DictReader(open(path), delimiter="\t"):
                    rows.append([mode, corner, row["clock"], row["group"], row["pins"], row["latency_min_ns"],
                                 row["latency_mean_ns"], row["latency_max_ns"], row["skew_ns"],
                                 f"{row['slew_min_ns']}-{row['slew_max_ns']}"])
    if rows:
        say("Clock-pin latency, skew and slew (ns)")
        say()
        for line in table(rows, ["mode", "corner", "clock", "group", "pins", "min", "mean", "max", "skew", "slew"]):
            say(f"  {line}")
        say()
    rows = []
    for mode in modes:
        for corner in corners:
            path = out / corner / mode / "references.tsv"
            if path.is_file():
                for row in csv.DictReader(open(path), delimiter="\t"):
                    rows.append([mode, corner, row["clock"], row["reference"], row["reference_ns"],
                                 row["top_mean_ns"], row["offset_ns"]])
    if rows:
        say("Port budget references: the SDC's register nearest the mean over both levels, against the top's own mean")
        say()
        for line in table(rows, ["mode", "corner", "clock", "reference", "latency", "top mean", "offset"]):
            say(f"  {line}")
        say()

    # SESSIONS RUN
    say("Sessions (openroad, one per mode and corner)")
    say()
    for line in table(sessions, ["mode", "corner", "exit", "seconds", "peak MB"]):
        say(f"  {line}")
    say()

    status = 0
    for check in checks:
        for line in failures[check][:20]:
            say(line)
        if len(failures[check]) > 20:
            say(f"... {len(failures[check]) - 20} more")
        say(f"{CHECKS[check]} {'FAIL' if failures[check] else 'PASS'}")
        status |= bool(failures[check])
    (out / "report.txt").write_text("\n".join(report) + "\n")
    return status


if __name__ == "__main__":
    sys.exit(main())
