import json
import os
import sys

# Figures in mW: power_mw and macro_power_mw of each run, and the top's SRAM share of its macros.
BALANCED = {
    "harar_part": {"idle": (1.00, 0.01), "partial": (4.00, 0.08), "workload": (10.00, 0.20)},
    "harar_rot": {"idle": (44.00, 43.00), "partial": (46.10, 43.10), "workload": (52.00, 43.40)},
}
TOP_SRAM_MW = {"idle": 3.00, "partial": 3.10, "workload": 3.40}

CASES = {
    "balanced": {},
    "idle_over": {"harar_part": {"idle": (2.50, 0.01)}},
    "partial_over": {"harar_part": {"partial": (5.00, 0.08)}},
}
DROPS = {
    "ir_balanced": {"harar_part": 0.50, "harar_rot": 0.90},
    "ir_over": {"harar_part": 0.70, "harar_rot": 1.00},
}


LEVEL_LIMIT_PCT = {"harar_part": 0.6, "harar_rot": 1.0}


def report(level, workload, power, macro, drop):
    checks = {"power": {"status": "pass", "items": [
        {"name": "annotated", "status": "pass", "text": "100 % (at least 95), of 1000 pins"},
        {"name": "total", "status": "pass", "text": f"{power} mW on the run test={workload}, mode func, corner typ_1p20V_25C"},
    ]}}
    if drop is not None:
        checks["ir"] = {"status": "pass", "items": [
            {"name": f"drop/{net}", "status": "pass", "text": f"{drop:.6f} % (at most {LEVEL_LIMIT_PCT[level]}), {12.0 * drop:.3f} mV at cell (0, 0)"}
            for net in ("VDD", "VSS")]}
    return {"figures": {"power_mw": power, "macro_power_mw": macro}, "checks": checks,
            "inputs": {f"build/{workload}/6_final.odb": "case"}}


def write(case, out):
    figures = {level: dict(runs) for level, runs in BALANCED.items()}
    for level, runs in CASES.get(case, {}).items():
        figures[level].update(runs)
    drops = DROPS.get(case, {})
    for level, runs in figures.items():
        for workload, (power, macro) in runs.items():
            folder = os.path.join(out, level, workload)
            os.makedirs(os.path.join(folder, "power"), exist_ok=True)
            drop = drops.get(level) if workload == "workload" else None
            with open(os.path.join(folder, "report.json"), "w") as handle:
                json.dump(report(level, workload, power, macro, drop), handle, indent=1)
            if level == "harar_rot":
                partition_w = (macro - TOP_SRAM_MW[workload]) / 4000.0
                with open(os.path.join(folder, "power", "instances.tsv"), "w") as handle:
                    handle.write("instance\tcell\tinternal_w\tswitching_w\tleakage_w\ttotal_w\n")
                    handle.write(f"u_coef.u_macro\tRM_IHPSG13_1P_512x64_c2_bm_bist\t0\t0\t0\t{TOP_SRAM_MW[workload] / 1000.0}\n")
                    for index in range(4):
                        handle.write(f"u_part{index}\tharar_part\t0\t0\t0\t{partition_w}\n")


if __name__ == "__main__":
    case, out = sys.argv[1:3]
    if case not in CASES and case not in DROPS:
        sys.exit(f"unknown case {case}")
    write(case, out)
