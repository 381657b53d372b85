#!/usr/bin/env python3
# ------------------------------------------------------------------
# boundary_slack.py : worst timing-model slack per port group
# ------------------------------------------------------------------

import argparse
import os
import re
import sys

GROUPS = (
    ("L2 ports", r"l2_\d+_"),
    ("Compute-unit ports", r"cu_\d+_"),
    ("Resets", r"(core_rst_n|hresetn)$"),
    ("AHB-Lite", r"h"),
    ("Power-manager events", r"pm_event"),
    ("Scan", r"scan_"),
)


def group_of(name):
    for group, pattern in GROUPS:
        if re.match(pattern, name):
            return group
    sys.exit(f"boundary_slack: port {name} is in no group")


def directions(lef_path):
    found = {}
    pin = None
    with open(lef_path) as lef:
        for line in lef:
            words = line.split()
            if len(words) >= 2 and words[0] == "PIN":
                pin = words[1]
            elif pin and len(words) >= 2 and words[0] == "DIRECTION":
                found[pin] = words[1].lower()
                pin = None
    return found


# The model's slack is the fourth column for setup and the seventh for hold.
def model_slack(report_path, column):
    slack = {}
    with open(report_path) as report:
        lines = report.read().splitlines()
    header = [index for index, line in enumerate(lines) if line.startswith("port ")]
    if len(header) != 1:
        sys.exit(f"boundary_slack: no port table in {report_path}")
    for line in lines[header[0] + 1:]:
        words = line.split()
        if not words:
            continue
        if len(words) != 8:
            sys.exit(f"boundary_slack: cannot read '{line}' in {report_path}")
        if words[column] != "--":
            slack[words[0]] = float(words[column])
    if not slack:
        sys.exit(f"boundary_slack: no slack in {report_path}")
    return slack


def worst_by_group(handoff_dir, setup_corner, hold_corner):
    direction = directions(os.path.join(handoff_dir, "mcb.lef"))
    setup = model_slack(os.path.join(handoff_dir, "reports", f"liberty_{setup_corner}.rpt"), 3)
    hold = model_slack(os.path.join(handoff_dir, "reports", f"liberty_{hold_corner}.rpt"), 6)
    worst = {}
    for kind, table in (("setup", setup), ("hold", hold)):
        for port, value in table.items():
            if port not in direction:
                sys.exit(f"boundary_slack: port {port} is not in the abstract")
            key = (group_of(port), direction[port], kind)
            if key not in worst or value < worst[key][0]:
                worst[key] = (value, port)
    return worst


def main():
    parser = argparse.ArgumentParser(description="Compare the worst model slack of each port group.")
    parser.add_argument("old", help="hand-off folder of the earlier release")
    parser.add_argument("new", help="hand-off folder of this release")
    parser.add_argument("--setup-corner", default="ss")
    parser.add_argument("--hold-corner", default="ff")
    options = parser.parse_args()

    old = worst_by_group(options.old, options.setup_corner, options.hold_corner)
    new = worst_by_group(options.new, options.setup_corner, options.hold_corner)
    if set(old) != set(new):
        sys.exit("boundary_slack: the two views have different port groups")

    print(f"{'group':22s} {'dir':6s} {'check':5s} {'old':>8s} {'new':>8s} {'change':>7s}  worst port, new")
    order = [group for group, _ in GROUPS]
    for key in sorted(new, key=lambda key: (order.index(key[0]), key[1], key[2] != "setup")):
        group, direction, kind = key
        change = new[key][0] - old[key][0]
        print(f"{group:22s} {direction:6s} {kind:5s} {old[key][0]:8.1f} {new[key][0]:8.1f} "
              f"{change:+7.1f}  {new[key][1]}")


if __name__ == "__main__":
    main()
