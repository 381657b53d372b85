#!/usr/bin/env python3
# ------------------------------------------------------------------
# power_compare.py : sign-off power of two revisions, by part
# ------------------------------------------------------------------
"""Splits the sign-off power of each level by part and gives energy per flit.

Usage: power_compare.py RUN_FOLDER LEVEL [LEVEL ...] [--traffic POWER_FOLDER]

RUN_FOLDER holds one sign-off run folder per level (LEVEL/report.json,
LEVEL/power/instances.tsv and LEVEL/activity/run.log). POWER_FOLDER holds
what make power-window wrote for each level (LEVEL/window.log and
LEVEL/power.log), the power over the workload's traffic alone. The macro
estimate of the sign-off limits is added to it as the check adds it.
"""

import json
import re
import sys
from pathlib import Path

PARTS = ("macros", "clock", "registers", "logic")
KINDS = ("internal", "switching", "leakage")


def part_of(instance, cell):
    if cell.startswith("fakeregfile"):
        return "macros"
    if cell.startswith("ICG") or instance.startswith("clkbuf") or instance.startswith("clkload"):
        return "clock"
    if cell.startswith(("SDF", "DFF", "DHL", "DLL", "ASYNC")):
        return "registers"
    return "logic"


def level_figures(folder):
    report = json.loads((folder / "report.json").read_text())
    figures = {name: item["value"] for name, item in report["checks"]["power"]["figures"].items()}

    run_log = (folder / "activity" / "run.log").read_text()
    summary = re.search(r"SUMMARY test \S+ seed \d+: (\d+) cycles, (\d+) flits delivered", run_log)
    if summary is None:
        raise SystemExit(f"power_compare: no SUMMARY line in {folder}/activity/run.log")
    figures["cycles"], figures["flits"] = int(summary.group(1)), int(summary.group(2))

    split = {part: dict.fromkeys(KINDS, 0.0) for part in PARTS}
    monitors = dict.fromkeys(KINDS, 0.0)
    with open(folder / "power" / "instances.tsv") as table:
        next(table)
        for line in table:
            instance, cell, *watts = line.rstrip("\n").split("\t")
            values = dict(zip(KINDS, (float(value) * 1e3 for value in watts[:3])))
            for kind in KINDS:
                split[part_of(instance, cell)][kind] += values[kind]
                if "_monitor[" in instance:
                    monitors[kind] += values[kind]
    return figures, split, monitors


def traffic_figures(folder, figures):
    window = re.search(r"vcd_window: .*: (\d+) ps to (\d+) ps", (folder / "window.log").read_text())
    power_log = (folder / "power.log").read_text()
    total = re.search(r"^Total\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)", power_log, re.MULTILINE)
    monitors = re.search(r"power_window: monitors (\S+) mW", power_log)
    if not (window and total and monitors):
        raise SystemExit(f"power_compare: no window or power figures in {folder}")
    estimate = figures["power_mw"] - sum(figures[kind + "_power_mw"] for kind in KINDS)
    traffic = {kind: float(total.group(index + 1)) * 1e3 for index, kind in enumerate(KINDS)}
    traffic["estimate"] = estimate
    traffic["power"] = float(total.group(4)) * 1e3 + estimate
    traffic["ns"] = (int(window.group(2)) - int(window.group(1))) / 1e3
    traffic["monitors"] = float(monitors.group(1))
    for group in ("Sequential", "Combinational", "Macro"):
        line = re.search(rf"^{group}\s+\S+\s+\S+\s+\S+\s+(\S+)", power_log, re.MULTILINE)
        traffic[group] = float(line.group(1)) * 1e3
    return traffic


def main():
    arguments = sys.argv[1:]
    power_folder = None
    if "--traffic" in arguments:
        at = arguments.index("--traffic")
        power_folder = Path(arguments[at + 1])
        del arguments[at:at + 2]
    if len(arguments) < 2:
        raise SystemExit(__doc__)
    run = Path(arguments[0])
    levels = arguments[1:]
    data = {level: level_figures(run / level) for level in levels}

    print(f"Sign-off power of {run}, mW at SS")
    print(f"{'part':<28}" + "".join(f"{level:>14}" for level in levels))
    for part in PARTS:
        for kind in KINDS:
            row = [data[level][1][part][kind] for level in levels]
            print(f"{part + ', ' + kind:<28}" + "".join(f"{value:14.3f}" for value in row))
    print(f"{'monitors, all kinds':<28}" + "".join(f"{sum(data[level][2].values()):14.3f}" for level in levels))
    for name in ("macro_power_mw", "clock_power_mw", "sequential_power_mw", "combinational_power_mw",
                 "internal_power_mw", "switching_power_mw", "leakage_power_mw", "power_mw"):
        print(f"{'check: ' + name:<28}" + "".join(f"{data[level][0][name]:14.3f}" for level in levels))

    print()
    print(f"{'workload':<28}" + "".join(f"{level:>14}" for level in levels))
    rows = (
        ("length, ns", lambda f: f["workload_ns"]),
        ("core cycles", lambda f: f["cycles"]),
        ("flits delivered", lambda f: f["flits"]),
        ("energy, nJ", lambda f: f["workload_energy_nj"]),
        ("energy per flit, pJ", lambda f: 1e3 * f["workload_energy_nj"] / f["flits"]),
        ("energy per cycle, pJ", lambda f: 1e3 * f["workload_energy_nj"] / f["cycles"]),
    )
    for label, value in rows:
        print(f"{label:<28}" + "".join(f"{value(data[level][0]):14.2f}" for level in levels))

    if power_folder is None:
        return
    traffic = {level: traffic_figures(power_folder / level, data[level][0]) for level in levels}
    print()
    print(f"{'traffic alone':<28}" + "".join(f"{level:>14}" for level in levels))
    rows = (
        ("length, ns", lambda t, f: t["ns"]),
        ("macros, Liberty, mW", lambda t, f: t["Macro"]),
        ("registers, clock gates, mW", lambda t, f: t["Sequential"]),
        ("logic, clock tree, mW", lambda t, f: t["Combinational"]),
        ("internal, mW", lambda t, f: t["internal"]),
        ("switching, mW", lambda t, f: t["switching"]),
        ("leakage, mW", lambda t, f: t["leakage"]),
        ("macro estimate, mW", lambda t, f: t["estimate"]),
        ("power, mW", lambda t, f: t["power"]),
        ("monitors, mW", lambda t, f: t["monitors"]),
        ("energy, nJ", lambda t, f: t["power"] * t["ns"] / 1e3),
        ("energy per flit, pJ", lambda t, f: t["power"] * t["ns"] / f["flits"]),
        ("outside it, mW", lambda t, f: (f["workload_energy_nj"] * 1e3 - t["power"] * t["ns"])
                                       / (f["workload_ns"] - t["ns"])),
    )
    for label, value in rows:
        print(f"{label:<28}" + "".join(f"{value(traffic[level], data[level][0]):14.2f}" for level in levels))


if __name__ == "__main__":
    main()
